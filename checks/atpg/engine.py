import ctypes
import hashlib
import itertools
import os
import subprocess

HERE = os.path.dirname(os.path.abspath(__file__))
Word = ctypes.c_uint64
MASK = (1 << 64) - 1


def int_array(values):
    return (ctypes.c_int * max(len(values), 1))(*values)


def word_array(values):
    return (Word * max(len(values), 1))(*values)


def build_library(folder):
    """Compiles the engine once per source version into the output folder."""
    source = os.path.join(HERE, "engine.cpp")
    with open(source, "rb") as handle:
        digest = hashlib.sha1(handle.read()).hexdigest()[:12]
    library = os.path.join(folder, f"engine_{digest}.so")
    if not os.path.isfile(library):
        os.makedirs(folder, exist_ok=True)
        temporary = library + ".tmp"
        subprocess.run(["g++", "-O2", "-std=c++17", "-shared", "-fPIC", "-o", temporary, source, "-lpthread"],
                       check=True)
        os.replace(temporary, library)
    return library


class Engine:
    def __init__(self, model, folder, threads):
        self.lib = ctypes.CDLL(build_library(folder))
        self.threads = threads
        lib = self.lib
        lib.engine_new.restype = ctypes.c_void_p
        lib.engine_free.argtypes = [ctypes.c_void_p]
        lib.engine_faults.argtypes = [ctypes.c_void_p, ctypes.c_int] + [ctypes.POINTER(ctypes.c_int)] * 5
        lib.engine_good.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.POINTER(ctypes.c_int),
                                    ctypes.POINTER(Word), ctypes.POINTER(Word)]
        lib.engine_values.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.POINTER(ctypes.c_int),
                                      ctypes.POINTER(Word), ctypes.POINTER(Word)]
        lib.engine_simulate.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.POINTER(ctypes.c_int), Word,
                                        ctypes.POINTER(Word), ctypes.c_int]
        lib.engine_cnf.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.c_int]
        lib.engine_cnf_size.argtypes = [ctypes.c_void_p, ctypes.POINTER(ctypes.c_int), ctypes.POINTER(ctypes.c_int)]
        lib.engine_cnf_copy.argtypes = [ctypes.c_void_p] + [ctypes.POINTER(ctypes.c_int)] * 3
        lib.engine_good_cnf.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.POINTER(ctypes.c_int),
                                        ctypes.POINTER(ctypes.c_int), ctypes.c_int]
        lib.engine_shift.argtypes = [ctypes.c_void_p, ctypes.POINTER(ctypes.c_int), ctypes.POINTER(Word),
                                     ctypes.c_char_p, ctypes.c_char_p, ctypes.c_int, ctypes.POINTER(ctypes.c_int),
                                     ctypes.POINTER(ctypes.c_char), ctypes.c_int]
        lib.engine_faulty.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.c_int, ctypes.POINTER(ctypes.c_int),
                                      ctypes.POINTER(ctypes.c_char)]
        lib.engine_shift_good.argtypes = [ctypes.c_void_p, ctypes.POINTER(ctypes.c_int), ctypes.POINTER(Word),
                                          ctypes.c_char_p, ctypes.c_char_p, ctypes.POINTER(ctypes.c_char)]

        starts, inputs = [0], []
        for gate in model.gates:
            inputs.extend(gate.inputs)
            starts.append(len(inputs))
        program_starts, operations = [0], []
        for program in model.programs:
            for operation in program:
                operations.extend(operation)
            program_starts.append(len(operations) // 3)
        program_inputs = [0] * len(model.programs)
        for gate in model.gates:
            program_inputs[gate.program] = len(gate.inputs)
        for latch in model.latches:
            program_inputs[latch.state_program] = len(model.gates[latch.gate].inputs) + 1
        self.observed = [model.gates[flop.next_gate].output for flop in model.flops]
        self.states = [flop.state for flop in model.flops]
        self.handle = lib.engine_new(
            len(model.net_names), len(model.gates), int_array([gate.program for gate in model.gates]),
            int_array(starts), int_array(inputs), int_array([gate.output for gate in model.gates]),
            len(model.programs), int_array(program_starts), int_array(operations), int_array(program_inputs),
            len(model.flops), int_array(self.observed), int_array(self.states))
        if not self.handle:
            raise RuntimeError("the engine found a combinational loop")

    def set_faults(self, faults):
        starts, kinds, first, second, values = [0], [], [], [], []
        for sites in faults:
            for site in sites:
                kinds.append(site[0])
                first.append(site[1])
                if site[0] == 0:
                    second.append(0)
                    values.append(site[2])
                else:
                    second.append(site[2])
                    values.append(site[3])
            starts.append(len(kinds))
        self.lib.engine_faults(self.handle, len(faults), int_array(starts), int_array(kinds), int_array(first),
                               int_array(second), int_array(values))

    def good(self, sources):
        """sources maps a net to (h, l) words."""
        nets = list(sources)
        self.lib.engine_good(self.handle, len(nets), int_array(nets), word_array([sources[n][0] for n in nets]),
                             word_array([sources[n][1] for n in nets]))

    def values(self, nets):
        count = len(nets)
        high = (Word * max(count, 1))()
        low = (Word * max(count, 1))()
        self.lib.engine_values(self.handle, count, int_array(nets), high, low)
        return list(high[:count]), list(low[:count])

    def simulate(self, faults, valid=MASK):
        count = len(faults)
        if not count:
            return []
        detected = (Word * count)()
        self.lib.engine_simulate(self.handle, count, int_array(faults), valid, detected, self.threads)
        return list(detected)

    def faulty(self, fault, nets):
        result = (ctypes.c_char * max(len(nets), 1))()
        self.lib.engine_faulty(self.handle, fault, len(nets), int_array(nets), result)
        return [result[index][0] for index in range(len(nets))]

    def cnf(self, fault, limit):
        status = self.lib.engine_cnf(self.handle, fault, limit)
        return self.copy_cnf(status)

    def copy_cnf(self, status):
        size = ctypes.c_int()
        sources = ctypes.c_int()
        variables = self.lib.engine_cnf_size(self.handle, ctypes.byref(size), ctypes.byref(sources))
        flat = (ctypes.c_int * max(size.value, 1))()
        nets = (ctypes.c_int * max(sources.value, 1))()
        numbers = (ctypes.c_int * max(sources.value, 1))()
        self.lib.engine_cnf_copy(self.handle, flat, nets, numbers)
        clauses = [list(group) for nonzero, group in itertools.groupby(flat[:size.value], key=bool) if nonzero]
        return status, variables, clauses, dict(zip(nets[:sources.value], numbers[:sources.value]))

    def good_cnf(self, roots, offset=0):
        """CNF of the good machine on the fan-in of roots, its variables numbered from offset + 1: the last variable,
        clauses, source variables by net and the roots' variables."""
        root_vars = (ctypes.c_int * max(len(roots), 1))()
        variables = self.lib.engine_good_cnf(self.handle, len(roots), int_array(roots), root_vars, offset)
        _, _, clauses, sources = self.copy_cnf(variables)
        return variables, clauses, sources, list(root_vars[:len(roots)])

    def shift(self, plan, inputs, base, observable, faults):
        """base flags the gates the good machine needs in shift, observable the gate inputs that shift does not
        block, in the order of the gates' inputs."""
        count = len(faults)
        result = (ctypes.c_char * max(count, 1))()
        self.lib.engine_shift(self.handle, int_array(plan), word_array(inputs), bytes(base), bytes(observable), count,
                              int_array(faults), result, self.threads)
        return [result[index][0] == 1 for index in range(count)]

    def shift_good(self, plan, inputs, base, observable, strobes):
        result = (ctypes.c_char * max(strobes, 1))()
        self.lib.engine_shift_good(self.handle, int_array(plan), word_array(inputs), bytes(base), bytes(observable),
                                   result)
        return [result[index][0] for index in range(strobes)]
