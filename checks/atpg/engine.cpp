#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstring>
#include <thread>
#include <vector>

using Word = uint64_t;

// PROGRAMS
// Values are two words per net: bit i of h is set when pattern i is 1, bit i of l when it is 0, neither for X.
enum { NOT, AND, OR, XOR, ZERO, ONE, UNKNOWN, COPY };

struct Engine {
    int nets = 0;
    int gates = 0;
    std::vector<int> gate_program, gate_input_start, gate_inputs, gate_output, gate_level, order;
    std::vector<int> program_start, program_ops, program_inputs;
    std::vector<int> reader_start, reader_gate, reader_pin;
    std::vector<int> observed_net, observed_state, state_flop, observed_of_net, driver;
    int levels = 0;
    int max_registers = 0;
    std::vector<Word> good_h, good_l;
    std::vector<char> is_source;

    std::vector<int> fault_start, site_kind, site_a, site_b, site_value;

    // the last CNF
    std::vector<int> clauses, cnf_nets, cnf_vars;
    int cnf_variables = 0;
};

struct Pair {
    Word h, l;
};

static inline void run(const Engine& e, int program, Pair* r) {
    int n = e.program_inputs[program];
    const int* op = &e.program_ops[3 * e.program_start[program]];
    int count = e.program_start[program + 1] - e.program_start[program];
    for (int i = 0; i < count; ++i, op += 3) {
        Pair& out = r[n + i];
        const Pair& a = r[op[1]];
        const Pair& b = r[op[2]];
        switch (op[0]) {
        case NOT: out.h = a.l; out.l = a.h; break;
        case AND: out.h = a.h & b.h; out.l = a.l | b.l; break;
        case OR: out.h = a.h | b.h; out.l = a.l & b.l; break;
        case XOR: out.h = (a.h & b.l) | (a.l & b.h); out.l = (a.h & b.h) | (a.l & b.l); break;
        case ZERO: out.h = 0; out.l = ~Word(0); break;
        case ONE: out.h = ~Word(0); out.l = 0; break;
        case UNKNOWN: out.h = 0; out.l = 0; break;
        default: out = a; break;
        }
    }
}

static inline int result_register(const Engine& e, int program) {
    return e.program_inputs[program] + e.program_start[program + 1] - e.program_start[program] - 1;
}

extern "C" {

void* engine_new(int nets, int gates, const int* gate_program, const int* gate_input_start, const int* gate_inputs,
                 const int* gate_output, int programs, const int* program_start, const int* program_ops,
                 const int* program_inputs, int flops, const int* observed_net, const int* observed_state) {
    Engine* e = new Engine();
    e->nets = nets;
    e->gates = gates;
    e->gate_program.assign(gate_program, gate_program + gates);
    e->gate_input_start.assign(gate_input_start, gate_input_start + gates + 1);
    e->gate_inputs.assign(gate_inputs, gate_inputs + gate_input_start[gates]);
    e->gate_output.assign(gate_output, gate_output + gates);
    e->program_start.assign(program_start, program_start + programs + 1);
    e->program_ops.assign(program_ops, program_ops + 3 * program_start[programs]);
    e->program_inputs.assign(program_inputs, program_inputs + programs);
    for (int p = 0; p < programs; ++p)
        e->max_registers = std::max(e->max_registers, program_inputs[p] + program_start[p + 1] - program_start[p]);
    e->observed_net.assign(observed_net, observed_net + flops);
    e->observed_state.assign(observed_state, observed_state + flops);

    // readers
    std::vector<int> count(nets + 1, 0);
    for (int g = 0; g < gates; ++g)
        for (int k = gate_input_start[g]; k < gate_input_start[g + 1]; ++k) count[gate_inputs[k] + 1]++;
    for (int n = 0; n < nets; ++n) count[n + 1] += count[n];
    e->reader_start = count;
    e->reader_gate.resize(count[nets]);
    e->reader_pin.resize(count[nets]);
    std::vector<int> fill(count.begin(), count.end() - 1);
    for (int g = 0; g < gates; ++g)
        for (int k = gate_input_start[g]; k < gate_input_start[g + 1]; ++k) {
            int n = gate_inputs[k];
            e->reader_gate[fill[n]] = g;
            e->reader_pin[fill[n]] = k - gate_input_start[g];
            fill[n]++;
        }

    // levels and order
    e->driver.assign(nets, -1);
    for (int g = 0; g < gates; ++g) e->driver[gate_output[g]] = g;
    const std::vector<int>& driver = e->driver;
    std::vector<int> waiting(gates, 0);
    e->gate_level.assign(gates, 0);
    for (int g = 0; g < gates; ++g)
        for (int k = gate_input_start[g]; k < gate_input_start[g + 1]; ++k)
            if (driver[gate_inputs[k]] >= 0) waiting[g]++;
    std::vector<int> queue;
    for (int g = 0; g < gates; ++g)
        if (!waiting[g]) queue.push_back(g);
    for (size_t i = 0; i < queue.size(); ++i) {
        int g = queue[i];
        int n = gate_output[g];
        for (int k = e->reader_start[n]; k < e->reader_start[n + 1]; ++k) {
            int r = e->reader_gate[k];
            e->gate_level[r] = std::max(e->gate_level[r], e->gate_level[g] + 1);
            if (--waiting[r] == 0) queue.push_back(r);
        }
    }
    if ((int)queue.size() != gates) {
        delete e;
        return nullptr;
    }
    e->order = queue;
    for (int g = 0; g < gates; ++g) e->levels = std::max(e->levels, e->gate_level[g] + 1);

    e->state_flop.assign(nets, -1);
    e->observed_of_net.assign(nets, -1);
    for (int f = 0; f < flops; ++f) {
        e->state_flop[observed_state[f]] = f;
        e->observed_of_net[observed_net[f]] = f;
    }
    e->is_source.assign(nets, 1);
    for (int g = 0; g < gates; ++g) e->is_source[gate_output[g]] = 0;
    e->good_h.assign(nets, 0);
    e->good_l.assign(nets, 0);
    return e;
}

void engine_free(void* handle) { delete (Engine*)handle; }

void engine_faults(void* handle, int faults, const int* fault_start, const int* kind, const int* a, const int* b,
                   const int* value) {
    Engine* e = (Engine*)handle;
    e->fault_start.assign(fault_start, fault_start + faults + 1);
    int sites = fault_start[faults];
    e->site_kind.assign(kind, kind + sites);
    e->site_a.assign(a, a + sites);
    e->site_b.assign(b, b + sites);
    e->site_value.assign(value, value + sites);
}

// GOOD MACHINE
// Sources not listed are X. Gates are evaluated once in topological order.
void engine_good(void* handle, int sources, const int* source_net, const Word* source_h, const Word* source_l) {
    Engine* e = (Engine*)handle;
    for (int n = 0; n < e->nets; ++n)
        if (e->is_source[n]) e->good_h[n] = e->good_l[n] = 0;
    for (int i = 0; i < sources; ++i) {
        e->good_h[source_net[i]] = source_h[i];
        e->good_l[source_net[i]] = source_l[i];
    }
    std::vector<Pair> r(e->max_registers + 1);
    for (int g : e->order) {
        int start = e->gate_input_start[g];
        int n = e->gate_input_start[g + 1] - start;
        for (int k = 0; k < n; ++k) {
            int net = e->gate_inputs[start + k];
            r[k].h = e->good_h[net];
            r[k].l = e->good_l[net];
        }
        run(*e, e->gate_program[g], r.data());
        const Pair& out = r[result_register(*e, e->gate_program[g])];
        e->good_h[e->gate_output[g]] = out.h;
        e->good_l[e->gate_output[g]] = out.l;
    }
}

void engine_values(void* handle, int count, const int* nets, Word* h, Word* l) {
    Engine* e = (Engine*)handle;
    for (int i = 0; i < count; ++i) {
        h[i] = e->good_h[nets[i]];
        l[i] = e->good_l[nets[i]];
    }
}

// FAULT SIMULATION
// Each fault is injected alone into the good values and propagated event by event, level by level. A pattern
// detects it where an observed next state is known in both machines and differs.
struct Scratch {
    std::vector<Word> h, l;
    std::vector<unsigned> stamp, forced, queued, overridden;
    std::vector<std::vector<int>> bucket;
    std::vector<int> touched;
    std::vector<int> override_pin, override_value, override_next, override_head;
    unsigned now = 0;

    explicit Scratch(const Engine& e)
        : h(e.nets), l(e.nets), stamp(e.nets, 0), forced(e.nets, 0), queued(e.gates, 0), overridden(e.gates, 0),
          bucket(e.levels + 1), override_head(e.gates, -1) {}
};

static void propagate(const Engine& e, Scratch& s, int fault, std::vector<Pair>& r, std::vector<int>& forced_flops) {
    unsigned now = ++s.now;
    s.touched.clear();
    s.override_pin.clear();
    s.override_value.clear();
    s.override_next.clear();
    int low = e.levels, high = -1;
    forced_flops.clear();

    auto schedule = [&](int g) {
        if (s.queued[g] == now) return;
        s.queued[g] = now;
        int level = e.gate_level[g];
        s.bucket[level].push_back(g);
        low = std::min(low, level);
        high = std::max(high, level);
    };
    auto schedule_readers = [&](int net) {
        for (int k = e.reader_start[net]; k < e.reader_start[net + 1]; ++k) schedule(e.reader_gate[k]);
    };

    for (int k = e.fault_start[fault]; k < e.fault_start[fault + 1]; ++k) {
        int kind = e.site_kind[k], a = e.site_a[k], b = e.site_b[k], v = e.site_value[k];
        if (kind == 0) {
            s.h[a] = v ? ~Word(0) : 0;
            s.l[a] = v ? 0 : ~Word(0);
            s.stamp[a] = now;
            s.forced[a] = now;
            schedule_readers(a);
            if (e.state_flop[a] >= 0) forced_flops.push_back(e.state_flop[a]);
        } else {
            if (s.overridden[a] != now) {
                s.overridden[a] = now;
                s.override_head[a] = -1;
            }
            s.override_pin.push_back(b);
            s.override_value.push_back(v);
            s.override_next.push_back(s.override_head[a]);
            s.override_head[a] = (int)s.override_pin.size() - 1;
            schedule(a);
        }
    }

    for (int level = low; level <= high; ++level) {
        std::vector<int>& list = s.bucket[level];
        for (size_t i = 0; i < list.size(); ++i) {
            int g = list[i];
            int out = e.gate_output[g];
            if (s.forced[out] == now) continue;
            int start = e.gate_input_start[g];
            int n = e.gate_input_start[g + 1] - start;
            for (int k = 0; k < n; ++k) {
                int net = e.gate_inputs[start + k];
                if (s.stamp[net] == now) {
                    r[k].h = s.h[net];
                    r[k].l = s.l[net];
                } else {
                    r[k].h = e.good_h[net];
                    r[k].l = e.good_l[net];
                }
            }
            if (s.overridden[g] == now)
                for (int o = s.override_head[g]; o >= 0; o = s.override_next[o]) {
                    int pin = s.override_pin[o];
                    r[pin].h = s.override_value[o] ? ~Word(0) : 0;
                    r[pin].l = s.override_value[o] ? 0 : ~Word(0);
                }
            run(e, e.gate_program[g], r.data());
            const Pair& value = r[result_register(e, e.gate_program[g])];
            Word old_h = s.stamp[out] == now ? s.h[out] : e.good_h[out];
            Word old_l = s.stamp[out] == now ? s.l[out] : e.good_l[out];
            if (value.h == old_h && value.l == old_l) continue;
            s.h[out] = value.h;
            s.l[out] = value.l;
            s.stamp[out] = now;
            if (e.observed_of_net[out] >= 0) s.touched.push_back(out);
            for (int k = e.reader_start[out]; k < e.reader_start[out + 1]; ++k) {
                int reader = e.reader_gate[k];
                if (s.queued[reader] != now) {
                    s.queued[reader] = now;
                    int level2 = e.gate_level[reader];
                    s.bucket[level2].push_back(reader);
                    high = std::max(high, level2);
                }
            }
        }
        list.clear();
    }

}

static Word simulate_fault(const Engine& e, Scratch& s, int fault, Word valid, std::vector<Pair>& r) {
    std::vector<int> forced_flops;
    propagate(e, s, fault, r, forced_flops);
    Word detected = 0;
    for (int net : s.touched)
        detected |= (e.good_h[net] & s.l[net]) | (e.good_l[net] & s.h[net]);
    for (int f : forced_flops) {
        int net = e.observed_net[f];
        Word fh = s.h[e.observed_state[f]], fl = s.l[e.observed_state[f]];
        detected |= (e.good_h[net] & fl) | (e.good_l[net] & fh);
    }
    return detected & valid;
}

// The faulty values of some nets under the current good values, 0, 1 or 2 for X in pattern 0.
void engine_faulty(void* handle, int fault, int count, const int* nets, char* values) {
    Engine* e = (Engine*)handle;
    Scratch s(*e);
    std::vector<Pair> r(e->max_registers + 1);
    std::vector<int> forced_flops;
    propagate(*e, s, fault, r, forced_flops);
    for (int i = 0; i < count; ++i) {
        int net = nets[i];
        Word h = s.stamp[net] == s.now ? s.h[net] : e->good_h[net];
        Word l = s.stamp[net] == s.now ? s.l[net] : e->good_l[net];
        values[i] = (h & 1) ? 1 : ((l & 1) ? 0 : 2);
    }
}

void engine_simulate(void* handle, int count, const int* faults, Word valid, Word* detected, int threads) {
    Engine* e = (Engine*)handle;
    std::atomic<int> next(0);
    auto work = [&]() {
        Scratch s(*e);
        std::vector<Pair> r(e->max_registers + 1);
        for (;;) {
            int i = next.fetch_add(1);
            if (i >= count) break;
            detected[i] = simulate_fault(*e, s, faults[i], valid, r);
        }
    };
    threads = std::max(1, std::min(threads, count / 64 + 1));
    std::vector<std::thread> pool;
    for (int t = 1; t < threads; ++t) pool.emplace_back(work);
    work();
    for (auto& t : pool) t.join();
}

// SAT
// The CNF holds the good machine on the fan-in of the fault's cone and a faulty copy of the cone. Its last clause
// asks for a difference at one of the observed next states. Sources get their own variables, and the caller fixes
// the ones the procedure holds.
int engine_cnf(void* handle, int fault, int observation_limit) {
    Engine* e = (Engine*)handle;
    std::vector<int> good_var(e->nets, 0), bad_var(e->nets, 0);
    std::vector<char> in_cone(e->gates, 0), needed(e->gates, 0);
    std::vector<int> cone;
    std::vector<std::pair<int, int>> pins;  // gate, pin forced
    std::vector<int> pin_values;
    std::vector<int> stems, stem_values;
    std::vector<int> forced_flops;

    for (int k = e->fault_start[fault]; k < e->fault_start[fault + 1]; ++k) {
        int kind = e->site_kind[k], a = e->site_a[k];
        if (kind == 0) {
            stems.push_back(a);
            stem_values.push_back(e->site_value[k]);
            if (e->state_flop[a] >= 0) forced_flops.push_back(e->state_flop[a]);
            for (int r = e->reader_start[a]; r < e->reader_start[a + 1]; ++r)
                if (!in_cone[e->reader_gate[r]]) {
                    in_cone[e->reader_gate[r]] = 1;
                    cone.push_back(e->reader_gate[r]);
                }
        } else {
            pins.push_back({a, e->site_b[k]});
            pin_values.push_back(e->site_value[k]);
            if (!in_cone[a]) {
                in_cone[a] = 1;
                cone.push_back(a);
            }
        }
    }
    std::vector<char> stem_forced(e->nets, 0);
    for (int n : stems) stem_forced[n] = 1;
    for (size_t i = 0; i < cone.size(); ++i) {
        int out = e->gate_output[cone[i]];
        if (stem_forced[out]) continue;
        for (int r = e->reader_start[out]; r < e->reader_start[out + 1]; ++r)
            if (!in_cone[e->reader_gate[r]]) {
                in_cone[e->reader_gate[r]] = 1;
                cone.push_back(e->reader_gate[r]);
            }
    }

    // observations, the nearest first when limited
    std::vector<int> observed;
    for (int g : cone)
        if (e->observed_of_net[e->gate_output[g]] >= 0) observed.push_back(g);
    std::sort(observed.begin(), observed.end(), [&](int a, int b) { return e->gate_level[a] < e->gate_level[b]; });
    int limited = 0;
    if (observation_limit > 0 && (int)observed.size() > observation_limit) {
        observed.resize(observation_limit);
        limited = 1;
        // keep only the part of the cone that reaches the kept observations
        std::vector<char> keep(e->gates, 0);
        std::vector<int> stack(observed.begin(), observed.end());
        for (int g : observed) keep[g] = 1;
        while (!stack.empty()) {
            int g = stack.back();
            stack.pop_back();
            for (int k = e->gate_input_start[g]; k < e->gate_input_start[g + 1]; ++k) {
                int c = e->driver[e->gate_inputs[k]];
                if (c >= 0 && in_cone[c] && !keep[c]) {
                    keep[c] = 1;
                    stack.push_back(c);
                }
            }
        }
        std::vector<int> kept;
        for (int g : cone)
            if (keep[g]) kept.push_back(g);
            else in_cone[g] = 0;
        cone.swap(kept);
    }

    // good fan-in
    const std::vector<int>& driver = e->driver;
    std::vector<int> stack;
    auto need_net = [&](int net) {
        int g = driver[net];
        if (g >= 0 && !needed[g]) {
            needed[g] = 1;
            stack.push_back(g);
        }
    };
    for (int g : cone)
        for (int k = e->gate_input_start[g]; k < e->gate_input_start[g + 1]; ++k) need_net(e->gate_inputs[k]);
    for (int g : cone) need_net(e->gate_output[g]);
    for (int n : stems) need_net(n);
    for (int f : forced_flops) need_net(e->observed_net[f]);
    while (!stack.empty()) {
        int g = stack.back();
        stack.pop_back();
        for (int k = e->gate_input_start[g]; k < e->gate_input_start[g + 1]; ++k) need_net(e->gate_inputs[k]);
    }

    e->clauses.clear();
    e->cnf_nets.clear();
    e->cnf_vars.clear();
    int variables = 1;  // variable 1 is true
    e->clauses.push_back(1);
    e->clauses.push_back(0);
    auto fresh = [&]() { return ++variables; };
    auto good = [&](int net) {
        if (!good_var[net]) {
            good_var[net] = fresh();
            if (driver[net] < 0) {
                e->cnf_nets.push_back(net);
                e->cnf_vars.push_back(good_var[net]);
            }
        }
        return good_var[net];
    };
    auto clause = [&](std::initializer_list<int> literals) {
        for (int x : literals) e->clauses.push_back(x);
        e->clauses.push_back(0);
    };

    auto encode = [&](int g, const std::vector<int>& in, int output) {
        int program = e->gate_program[g];
        int n = e->program_inputs[program];
        int count = e->program_start[program + 1] - e->program_start[program];
        const int* op = &e->program_ops[3 * e->program_start[program]];
        std::vector<int> reg(in);
        reg.resize(n + count);
        for (int i = 0; i < count; ++i, op += 3) {
            int out = (i == count - 1) ? output : fresh();
            int a = op[0] == ZERO || op[0] == ONE || op[0] == UNKNOWN ? 0 : reg[op[1]];
            int b = op[0] == AND || op[0] == OR || op[0] == XOR ? reg[op[2]] : 0;
            switch (op[0]) {
            case NOT: clause({out, a}); clause({-out, -a}); break;
            case AND: clause({-out, a}); clause({-out, b}); clause({out, -a, -b}); break;
            case OR: clause({out, -a}); clause({out, -b}); clause({-out, a, b}); break;
            case XOR:
                clause({-out, a, b}); clause({-out, -a, -b}); clause({out, -a, b}); clause({out, a, -b});
                break;
            case ZERO: clause({-out}); break;
            case ONE: clause({out}); break;
            case UNKNOWN: break;
            default: clause({out, -a}); clause({-out, a}); break;
            }
            reg[n + i] = out;
        }
    };

    std::vector<int> order_needed;
    for (int g : e->order)
        if (needed[g]) order_needed.push_back(g);
    for (int g : order_needed) {
        std::vector<int> in;
        for (int k = e->gate_input_start[g]; k < e->gate_input_start[g + 1]; ++k) in.push_back(good(e->gate_inputs[k]));
        encode(g, in, good(e->gate_output[g]));
    }

    for (size_t i = 0; i < stems.size(); ++i) {
        int v = fresh();
        bad_var[stems[i]] = v;
        clause({stem_values[i] ? v : -v});
    }
    std::vector<int> cone_order;
    for (int g : e->order)
        if (in_cone[g]) cone_order.push_back(g);
    for (int g : cone_order) {
        int out = e->gate_output[g];
        if (stem_forced[out]) continue;
        std::vector<int> in;
        for (int k = e->gate_input_start[g]; k < e->gate_input_start[g + 1]; ++k) {
            int net = e->gate_inputs[k];
            in.push_back(bad_var[net] ? bad_var[net] : good(net));
        }
        for (size_t i = 0; i < pins.size(); ++i)
            if (pins[i].first == g) in[pins[i].second] = pin_values[i] ? 1 : -1;
        bad_var[out] = fresh();
        encode(g, in, bad_var[out]);
    }

    std::vector<int> differences;
    for (int g : observed) {
        int out = e->gate_output[g];
        int d = fresh();
        int a = good(out), b = bad_var[out];
        clause({-d, a, b}); clause({-d, -a, -b}); clause({d, -a, b}); clause({d, a, -b});
        differences.push_back(d);
    }
    for (int f : forced_flops) {
        int a = good(e->observed_net[f]);
        int value = 0;
        for (size_t i = 0; i < stems.size(); ++i)
            if (stems[i] == e->observed_state[f]) value = stem_values[i];
        differences.push_back(value ? -a : a);
    }
    for (int d : differences) e->clauses.push_back(d);
    e->clauses.push_back(0);
    e->cnf_variables = variables;
    if (differences.empty()) return -1;
    return limited;
}

// The good machine alone on the fan-in of some nets, for the launch frame of a two-frame test. The roots get
// variables in the order given, and sources are listed as engine_cnf lists them.
int engine_good_cnf(void* handle, int count, const int* roots, int* root_vars, int offset) {
    Engine* e = (Engine*)handle;
    const std::vector<int>& driver = e->driver;
    std::vector<int> var(e->nets, 0);
    std::vector<char> needed(e->gates, 0);
    std::vector<int> stack;
    for (int i = 0; i < count; ++i) {
        int g = driver[roots[i]];
        if (g >= 0 && !needed[g]) {
            needed[g] = 1;
            stack.push_back(g);
        }
    }
    while (!stack.empty()) {
        int g = stack.back();
        stack.pop_back();
        for (int k = e->gate_input_start[g]; k < e->gate_input_start[g + 1]; ++k) {
            int c = driver[e->gate_inputs[k]];
            if (c >= 0 && !needed[c]) {
                needed[c] = 1;
                stack.push_back(c);
            }
        }
    }
    e->clauses.clear();
    e->cnf_nets.clear();
    e->cnf_vars.clear();
    int variables = offset + 1;
    e->clauses.push_back(offset + 1);
    e->clauses.push_back(0);
    auto fresh = [&]() { return ++variables; };
    auto net_var = [&](int net) {
        if (!var[net]) {
            var[net] = fresh();
            if (driver[net] < 0) {
                e->cnf_nets.push_back(net);
                e->cnf_vars.push_back(var[net]);
            }
        }
        return var[net];
    };
    auto clause = [&](std::initializer_list<int> literals) {
        for (int x : literals) e->clauses.push_back(x);
        e->clauses.push_back(0);
    };
    for (int g : e->order) {
        if (!needed[g]) continue;
        int program = e->gate_program[g];
        int n = e->program_inputs[program];
        int ops = e->program_start[program + 1] - e->program_start[program];
        const int* op = &e->program_ops[3 * e->program_start[program]];
        std::vector<int> reg;
        for (int k = e->gate_input_start[g]; k < e->gate_input_start[g + 1]; ++k) reg.push_back(net_var(e->gate_inputs[k]));
        reg.resize(n + ops);
        int output = net_var(e->gate_output[g]);
        for (int i = 0; i < ops; ++i, op += 3) {
            int out = (i == ops - 1) ? output : fresh();
            int a = op[0] == ZERO || op[0] == ONE || op[0] == UNKNOWN ? 0 : reg[op[1]];
            int b = op[0] == AND || op[0] == OR || op[0] == XOR ? reg[op[2]] : 0;
            switch (op[0]) {
            case NOT: clause({out, a}); clause({-out, -a}); break;
            case AND: clause({-out, a}); clause({-out, b}); clause({out, -a, -b}); break;
            case OR: clause({out, -a}); clause({out, -b}); clause({-out, a, b}); break;
            case XOR:
                clause({-out, a, b}); clause({-out, -a, -b}); clause({out, -a, b}); clause({out, a, -b});
                break;
            case ZERO: clause({-out}); break;
            case ONE: clause({out}); break;
            case UNKNOWN: break;
            default: clause({out, -a}); clause({-out, a}); break;
            }
            reg[n + i] = out;
        }
    }
    for (int i = 0; i < count; ++i) root_vars[i] = net_var(roots[i]);
    e->cnf_variables = variables;
    return variables;
}

int engine_cnf_size(void* handle, int* clause_ints, int* sources) {
    Engine* e = (Engine*)handle;
    *clause_ints = (int)e->clauses.size();
    *sources = (int)e->cnf_nets.size();
    return e->cnf_variables;
}

void engine_cnf_copy(void* handle, int* clauses, int* nets, int* vars) {
    Engine* e = (Engine*)handle;
    std::memcpy(clauses, e->clauses.data(), e->clauses.size() * sizeof(int));
    std::memcpy(nets, e->cnf_nets.data(), e->cnf_nets.size() * sizeof(int));
    std::memcpy(vars, e->cnf_vars.data(), e->cnf_vars.size() * sizeof(int));
}

// SHIFT
// Lane 0 is the good machine and lane i + 1 carries fault i. Every cycle applies the inputs, takes the rising edge,
// the falling edge and then lets the latches follow in the low phase. The scan-outs are strobed before the rising
// edge, and a strobe in the window detects where a faulty lane is known and differs from the known good lane.
struct ShiftPlan {
    int cycles;
    int inputs;
    const int* input_net;
    const Word* input_value;  // per cycle and input, 0 or 1
    int fixed;
    const int* fixed_net;
    const int* fixed_value;
    int rise_nets, fall_nets;
    const int* rise_net;
    const int* fall_net;
    int outputs;
    const int* output_net;
    int window_start, window_end;
    int latches;
    const int* latch_gate;
    const int* latch_program;
    const int* latch_state;
    const char* base;        // gates the good machine needs in shift
    const char* observable;  // per gate input, not blocked in shift
};

static void shift_group(const Engine& e, const ShiftPlan& plan, const int* faults, int count, char* result,
                        char* strobes) {
    std::vector<Word> h(e.nets, 0), l(e.nets, 0);
    std::vector<Word> stem_mask(e.nets, 0), stem_one(e.nets, 0);
    std::vector<std::vector<std::pair<int, std::pair<Word, Word>>>> pin_mask(e.gates);
    std::vector<char> has_pins(e.gates, 0), latch_gate(e.gates, 0);
    for (int i = 0; i < count; ++i) {
        Word lane = Word(1) << (i + 1);
        for (int k = e.fault_start[faults[i]]; k < e.fault_start[faults[i] + 1]; ++k) {
            int a = e.site_a[k], v = e.site_value[k];
            if (e.site_kind[k] == 0) {
                stem_mask[a] |= lane;
                if (v) stem_one[a] |= lane;
            } else {
                pin_mask[a].push_back({e.site_b[k], {lane, v ? lane : 0}});
                has_pins[a] = 1;
            }
        }
    }
    for (int i = 0; i < plan.latches; ++i) latch_gate[plan.latch_gate[i]] = 1;

    // Gates to evaluate: those the good machine needs, and the whole fan-in of every gate a fault of the group
    // reaches through pins that shift does not block, since such a fault can unblock that gate's other pins.
    std::vector<char> needed(plan.base, plan.base + e.gates);
    std::vector<int> stack, reached;
    std::vector<char> seen_gate(e.gates, 0);
    auto reach_net = [&](int net) {
        for (int k = e.reader_start[net]; k < e.reader_start[net + 1]; ++k) {
            int g = e.reader_gate[k];
            if (!seen_gate[g] && plan.observable[e.gate_input_start[g] + e.reader_pin[k]]) {
                seen_gate[g] = 1;
                stack.push_back(g);
            }
        }
    };
    for (int i = 0; i < count; ++i)
        for (int k = e.fault_start[faults[i]]; k < e.fault_start[faults[i] + 1]; ++k) {
            if (e.site_kind[k] == 0) reach_net(e.site_a[k]);
            else if (!seen_gate[e.site_a[k]]) {
                seen_gate[e.site_a[k]] = 1;
                stack.push_back(e.site_a[k]);
            }
        }
    while (!stack.empty()) {
        int g = stack.back();
        stack.pop_back();
        reached.push_back(g);
        reach_net(e.gate_output[g]);
    }
    for (int g : reached) stack.push_back(g);
    std::vector<char> closed(e.gates, 0);
    while (!stack.empty()) {
        int g = stack.back();
        stack.pop_back();
        if (closed[g]) continue;
        closed[g] = 1;
        needed[g] = 1;
        for (int k = e.gate_input_start[g]; k < e.gate_input_start[g + 1]; ++k) {
            int d = e.driver[e.gate_inputs[k]];
            if (d >= 0 && !closed[d]) stack.push_back(d);
        }
    }
    std::vector<int> order;
    for (int g : e.order)
        if (needed[g] && !latch_gate[g]) order.push_back(g);
    // the latches' own inputs, for the low phase
    std::vector<char> cone(e.gates, 0);
    for (int i = 0; i < plan.latches; ++i) stack.push_back(plan.latch_gate[i]);
    while (!stack.empty()) {
        int g = stack.back();
        stack.pop_back();
        for (int k = e.gate_input_start[g]; k < e.gate_input_start[g + 1]; ++k) {
            int d = e.driver[e.gate_inputs[k]];
            if (d >= 0 && !cone[d] && !latch_gate[d]) {
                cone[d] = 1;
                stack.push_back(d);
            }
        }
    }
    std::vector<int> latch_order;
    for (int g : order)
        if (cone[g]) latch_order.push_back(g);
    auto force = [&](int net) {
        Word m = stem_mask[net];
        if (!m) return;
        h[net] = (h[net] & ~m) | (stem_one[net] & m);
        l[net] = (l[net] & ~m) | (~stem_one[net] & m);
    };
    std::vector<Pair> r(e.max_registers + 2);
    auto gather = [&](int g, int extra) {
        int start = e.gate_input_start[g];
        int n = e.gate_input_start[g + 1] - start;
        for (int k = 0; k < n; ++k) {
            int net = e.gate_inputs[start + k];
            r[k].h = h[net];
            r[k].l = l[net];
        }
        if (has_pins[g])
            for (auto& p : pin_mask[g]) {
                Word m = p.second.first, one = p.second.second;
                r[p.first].h = (r[p.first].h & ~m) | one;
                r[p.first].l = (r[p.first].l & ~m) | (m & ~one);
            }
        return n + extra;
    };
    auto evaluate = [&](const std::vector<int>& gates) {
        for (int g : gates) {
            gather(g, 0);
            run(e, e.gate_program[g], r.data());
            const Pair& out = r[result_register(e, e.gate_program[g])];
            int net = e.gate_output[g];
            h[net] = out.h;
            l[net] = out.l;
            force(net);
        }
    };
    auto clock = [&]() {
        int flops = (int)e.observed_net.size();
        for (int f = 0; f < flops; ++f) {
            int next = e.observed_net[f], state = e.observed_state[f];
            h[state] = h[next];
            l[state] = l[next];
            force(state);
        }
    };
    auto set = [&](int net, Word value) {
        h[net] = value ? ~Word(0) : 0;
        l[net] = value ? 0 : ~Word(0);
        force(net);
    };

    for (int i = 0; i < plan.fixed; ++i) set(plan.fixed_net[i], plan.fixed_value[i]);
    for (int i = 0; i < plan.latches; ++i) {
        h[plan.latch_state[i]] = l[plan.latch_state[i]] = 0;
        force(plan.latch_state[i]);
    }
    Word detected = 0;
    for (int cycle = 0; cycle < plan.cycles; ++cycle) {
        for (int i = 0; i < plan.inputs; ++i) set(plan.input_net[i], plan.input_value[cycle * plan.inputs + i]);
        for (int i = 0; i < plan.rise_nets; ++i) set(plan.rise_net[i], 1);
        for (int i = 0; i < plan.fall_nets; ++i) set(plan.fall_net[i], 0);
        evaluate(order);
        if (cycle >= plan.window_start && cycle < plan.window_end)
            for (int i = 0; i < plan.outputs; ++i) {
                int net = plan.output_net[i];
                if (strobes)
                    strobes[(cycle - plan.window_start) * plan.outputs + i] = (h[net] & 1) ? 1 : ((l[net] & 1) ? 0 : 2);
                Word gh = (h[net] & 1) ? ~Word(0) : 0, gl = (l[net] & 1) ? ~Word(0) : 0;
                detected |= (gh & l[net]) | (gl & h[net]);
            }
        clock();
        for (int i = 0; i < plan.rise_nets; ++i) set(plan.rise_net[i], 0);
        for (int i = 0; i < plan.fall_nets; ++i) set(plan.fall_net[i], 1);
        evaluate(order);
        clock();
        for (int i = 0; i < plan.fall_nets; ++i) set(plan.fall_net[i], 0);
        evaluate(latch_order);
        for (int i = 0; i < plan.latches; ++i) {
            int g = plan.latch_gate[i];
            int n = gather(g, 0);
            int state = plan.latch_state[i];
            r[n].h = h[state];
            r[n].l = l[state];
            run(e, plan.latch_program[i], r.data());
            const Pair& out = r[result_register(e, plan.latch_program[i])];
            h[state] = out.h;
            l[state] = out.l;
            force(state);
        }
    }
    for (int i = 0; i < count; ++i) result[i] = (detected >> (i + 1)) & 1;
}

static ShiftPlan read_plan(const int* plan_ints, const Word* input_value, const char* base,
                           const char* observable) {
    // cycles, inputs, fixed, rise, fall, outputs, window start and end, latches, then the lists
    ShiftPlan plan;
    const int* p = plan_ints;
    plan.cycles = *p++;
    plan.inputs = *p++;
    plan.fixed = *p++;
    plan.rise_nets = *p++;
    plan.fall_nets = *p++;
    plan.outputs = *p++;
    plan.window_start = *p++;
    plan.window_end = *p++;
    plan.latches = *p++;
    plan.input_net = p; p += plan.inputs;
    plan.fixed_net = p; p += plan.fixed;
    plan.fixed_value = p; p += plan.fixed;
    plan.rise_net = p; p += plan.rise_nets;
    plan.fall_net = p; p += plan.fall_nets;
    plan.output_net = p; p += plan.outputs;
    plan.latch_gate = p; p += plan.latches;
    plan.latch_program = p; p += plan.latches;
    plan.latch_state = p; p += plan.latches;
    plan.input_value = input_value;
    plan.base = base;
    plan.observable = observable;
    return plan;
}

void engine_shift(void* handle, const int* plan_ints, const Word* input_value, const char* base,
                  const char* observable, int count, const int* faults, char* result, int threads) {
    Engine* e = (Engine*)handle;
    ShiftPlan plan = read_plan(plan_ints, input_value, base, observable);
    int groups = (count + 62) / 63;
    if (count == 0) groups = 1;
    std::atomic<int> next(0);
    auto work = [&]() {
        for (;;) {
            int i = next.fetch_add(1);
            if (i >= groups) break;
            int first = i * 63;
            int n = std::min(63, count - first);
            std::vector<char> part(std::max(n, 1));
            shift_group(*e, plan, faults + first, std::max(n, 0), part.data(), nullptr);
            for (int k = 0; k < n; ++k) result[first + k] = part[k];
        }
    };
    threads = std::max(1, std::min(threads, groups));
    std::vector<std::thread> pool;
    for (int t = 1; t < threads; ++t) pool.emplace_back(work);
    work();
    for (auto& t : pool) t.join();
}

// The good machine alone, with its scan-out values per strobe of the window as 0, 1 or 2 for X.
void engine_shift_good(void* handle, const int* plan_ints, const Word* input_value, const char* base,
                       const char* observable, char* strobes) {
    Engine* e = (Engine*)handle;
    ShiftPlan plan = read_plan(plan_ints, input_value, base, observable);
    char unused = 0;
    shift_group(*e, plan, nullptr, 0, &unused, strobes);
}
}
