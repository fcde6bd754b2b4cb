# PACKAGES
# .ci/run installs through make deps as well, so CI and a new machine get the same packages and pins.
APT_PACKAGES := make bash coreutils diffutils sed grep mawk bc python3 g++
PIP_PACKAGES := pytest python-sat==1.9.dev27 bsdl-parser==0.1.1

.PHONY: deps deps-check deps-check-bad

deps:
	apt-get update -qq
	DEBIAN_FRONTEND=noninteractive apt-get install -y -qq $(APT_PACKAGES) >/dev/null
	$(PYTHON) -m pip install -q $(PIP_PACKAGES)

# WHAT THE FLOW NEEDS
# The design tools are listed in tools/tools.mk. The rest come from Debian's packages, except the sign-off command
# and Verilator, which come with the machine image.
DEPS_PROGRAMS := $(TOOL_PROGRAMS) signoff verilator g++ make bash sed grep awk bc cmp sha256sum tee realpath
PYTHON_MODULES := pytest pysat.solvers
LAYOUT_MODULES := klayout.db

# The testbench script, the simulation checks and the sign-off configuration read the kit's path from the
# environment, and the Makefile's default for it is not passed on to them.
DEPS_VARIABLES := PDK_ROOT

KIT_MODELS := $(addprefix $(KIT)/,sg13g2_io/verilog/sg13g2_io.v sg13g2_stdcell/verilog/sg13g2_udp.v \
	sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_sram/verilog/$(SRAM).v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# CI builds both chips, so both SRAMs' views are looked for whichever chip make builds.
SRAM_VIEWS := $(foreach words,512 1024,$(addprefix $(KIT)/sg13g2_sram/,verilog/RM_IHPSG13_1P_$(words)x32_c2_bm_bist.v \
	lef/RM_IHPSG13_1P_$(words)x32_c2_bm_bist.lef gds/RM_IHPSG13_1P_$(words)x32_c2_bm_bist.gds \
	$(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,lib/RM_IHPSG13_1P_$(words)x32_c2_bm_bist_$(corner).lib)))

# The bond pad's GDS among the merge's cells is built by the flow, so it is left out.
DEPS_FILES := $(TECH_LEF) $(CELL_LEFS) $(LIB_SLOW) $(LIB_FAST) $(LIB_TYP) $(KIT_MODELS) $(SRAM_VIEWS) \
	$(filter-out $(BONDPAD_GDS),$(GDS_CELLS)) \
	$(PLATFORM)/sg13g2.map $(RCX_RULES) $(KIT_SCRIPTS)/sealring.py \
	$(KIT_SCRIPTS)/filler.py $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# CHECK
# One line an item, then a closing DEPS PASS or DEPS FAIL line. Only builtins and the interpreters run here, so a
# PATH without some program still reaches the end of the list.
define deps_check_script
checked=0; failed=0
report() {
	checked=$$((checked + 1))
	[ "$$1" = ok ] || failed=$$((failed + 1))
	printf '%-5s %-9s %-34s %s\n' "$$1" "$$2" "$$3" "$$4"
}

for program in $(DEPS_PROGRAMS); do
	if found=$$(command -v "$$program"); then report ok program "$$program" "$$found"
	else report FAIL program "$$program" "not on PATH"; fi
done

for interpreter in "$(PYTHON)" "$(LAYOUT_PYTHON)"; do
	if found=$$($$interpreter -c 'import sys; print(sys.executable, sys.version.split()[0])' 2>/dev/null); then
		report ok python "$$interpreter" "$$found"
	else report FAIL python "$$interpreter" "does not run"; fi
done

for spec in $(PIP_PACKAGES); do
	name=$${spec%%==*}
	wanted=$${spec#$$name}
	wanted=$${wanted#==}
	installed=$$($(PYTHON) -c 'import importlib.metadata, sys; print(importlib.metadata.version(sys.argv[1]))' \
		"$$name" 2>/dev/null) || installed=
	if [ -z "$$installed" ]; then report FAIL package "$$name" "not installed for $(PYTHON)"
	elif [ -n "$$wanted" ] && [ "$$installed" != "$$wanted" ]; then
		report FAIL package "$$name" "$$installed installed, $$wanted pinned"
	else report ok package "$$name" "$$installed"; fi
done

check_modules() {
	local interpreter="$$1" module
	shift
	for module in "$$@"; do
		if $$interpreter -c 'import importlib, sys; importlib.import_module(sys.argv[1])' "$$module" >/dev/null 2>&1; then
			report ok module "$$module" "$$interpreter"
		else report FAIL module "$$module" "no import in $$interpreter"; fi
	done
}
check_modules "$(PYTHON)" $(PYTHON_MODULES)
check_modules "$(LAYOUT_PYTHON)" $(LAYOUT_MODULES)

for variable in $(DEPS_VARIABLES); do
	if [ -n "$${!variable:-}" ]; then report ok variable "$$variable" "$${!variable}"
	else report FAIL variable "$$variable" "not in the environment"; fi
done

for file in $(DEPS_FILES); do
	if [ -f "$$file" ]; then report ok file "$$file" found
	else report FAIL file "$$file" missing; fi
done

if [ "$$failed" -eq 0 ]; then echo "DEPS PASS: $$checked of $$checked found"
else echo "DEPS FAIL: $$failed of $$checked failed"; exit 1; fi
endef

deps-check: export DEPS_CHECK_SCRIPT = $(deps_check_script)
deps-check:
	@bash -c "$$DEPS_CHECK_SCRIPT"

# BAD CASES
# Each run must fail and name exactly the one item that is taken away: a program hidden from PATH, a module that
# does not exist, a pin that is not installed and the kit's path taken out of the environment.
DEPS_BAD := $(BUILD)/deps_bad
DEPS_BAD_PROGRAM := signoff

deps-check-bad:
	@rm -rf $(DEPS_BAD)
	@mkdir -p $(DEPS_BAD)/bin
	@found=$$(command -v $(DEPS_BAD_PROGRAM)) || { echo "$(DEPS_BAD_PROGRAM) is not on PATH to begin with"; exit 1; }; \
	folder=$${found%/*}; \
	for entry in "$$folder"/*; do \
		[ "$${entry##*/}" = $(DEPS_BAD_PROGRAM) ] || ln -s "$$entry" $(DEPS_BAD)/bin/; \
	done; \
	path=$$(echo ":$$PATH:" | sed -e "s|:$$folder:|:$(abspath $(DEPS_BAD))/bin:|g" -e 's|^:||' -e 's|:$$||'); \
	if PATH=$$path command -v $(DEPS_BAD_PROGRAM) >/dev/null; then echo "$(DEPS_BAD_PROGRAM) is still on PATH"; exit 1; fi; \
	echo "PATH=$$path $(MAKE) deps-check"; \
	! PATH=$$path $(MAKE) --no-print-directory deps-check > $(DEPS_BAD)/program.txt 2>&1
	! $(MAKE) --no-print-directory deps-check PYTHON_MODULES="$(PYTHON_MODULES) pysat.no_such_module" \
		> $(DEPS_BAD)/module.txt 2>&1
	! $(MAKE) --no-print-directory deps-check PIP_PACKAGES="pytest python-sat==1.9.dev1" > $(DEPS_BAD)/pin.txt 2>&1
	! env -u PDK_ROOT $(MAKE) --no-print-directory deps-check > $(DEPS_BAD)/variable.txt 2>&1
	for case in "program:^FAIL +program +$(DEPS_BAD_PROGRAM) +not on PATH" \
			"module:^FAIL +module +pysat.no_such_module +no import" \
			"pin:^FAIL +package +python-sat +[^ ]+ installed, 1.9.dev1 pinned" \
			"variable:^FAIL +variable +PDK_ROOT +not in the environment"; do \
		name=$${case%%:*}; \
		grep -Eq "$${case#*:}" $(DEPS_BAD)/$$name.txt || { echo "deps-check: $$name case not reported"; exit 1; }; \
		test "$$(grep -c '^FAIL ' $(DEPS_BAD)/$$name.txt)" -eq 1 || { echo "deps-check: $$name case reported others"; exit 1; }; \
		grep -h '^FAIL' $(DEPS_BAD)/$$name.txt; \
	done
