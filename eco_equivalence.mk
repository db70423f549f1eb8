# ECO 1 EQUIVALENCE
ECO_DB ?= $(ECO_FLOW_DIR)/final.odb
ECO_EQUIVALENCE_DIR := $(ECO_DIR)/equivalence
ECO_RELEASE_EQUIVALENCE_DIR := $(ECO_DIR)/equivalence_release
ECO_CHANGED_REGISTERS := u_config_crossing.ring_status[
ECO_CHANGED_COUNT := 16

run_eco_equivalence = DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_STAGES=$(ECO_FLOW_DIR)/synth_stages \
    tools/equivalence_eco.sh $(1)

.PHONY: eco1-equivalence eco1-equivalence-selftest eco1-equivalence-release eco1-equivalence-release-selftest

# NETLISTS
$(ECO_EQUIVALENCE_DIR)/eco.v: $(ECO_DB)
	@mkdir -p $(@D)
	INPUT_DB=$< OUTPUT_NETLIST=$@ $(call run_layout,scripts/write_netlist.tcl) > $(@D)/write_eco.log 2>&1

$(ECO_RELEASE_EQUIVALENCE_DIR)/release.v: $(ROUTED_DB)
	@mkdir -p $(@D)
	INPUT_DB=$< OUTPUT_NETLIST=$@ $(call run_layout,scripts/write_netlist.tcl) > $(@D)/write_release.log 2>&1

# ECO AGAINST THE PATCHED RTL
# The patched synthesized netlist is proved against the patched RTL after its reset, and the ECO's
# netlist against that synthesized netlist register by register. The second proof is strict and one
# to one, so whatever the synthesized netlist does from a power-up the ECO's netlist does too, and
# the first claim carries over to it. A direct proof against the RTL ends without an answer because
# of the clock gate copies, as in the base flow.
eco1-equivalence: $(ECO_EQUIVALENCE_DIR)/eco.v $(ECO_NETLIST) $(SRAM_LIB)
	$(call run_eco_equivalence,synthesis $(ECO_NETLIST) $(ECO_EQUIVALENCE_DIR)/synthesis) \
	    2>&1 | tee $(ECO_EQUIVALENCE_DIR)/synthesis.log
	$(call run_eco_equivalence,layout $(ECO_NETLIST) $(ECO_EQUIVALENCE_DIR)/eco.v $(ECO_EQUIVALENCE_DIR)/layout) \
	    2>&1 | tee $(ECO_EQUIVALENCE_DIR)/layout.log

# The gate that drives ring_status[3]'s D pin, or the first gate behind it that has a counterpart
# with the same pins, takes the counterpart's function (AND for OR, NAND for NOR).
define eco_cone_mutant
import re, sys
source, target, register, liberty = sys.argv[1:5]
text = open(source).read()
pairs = [('and2', 'or2'), ('and3', 'or3'), ('and4', 'or4'), ('nand2', 'nor2'), ('nand3', 'nor3'),
         ('nand4', 'nor4'), ('a21o', 'o21a'), ('a21oi', 'o21ai'), ('a22o', 'o22a'), ('a22oi', 'o22ai'),
         ('a31o', 'o31a'), ('a31oi', 'o31ai'), ('a32o', 'o32a'), ('a211o', 'o211a'), ('a211oi', 'o211ai'),
         ('a221o', 'o221a'), ('a2bb2o', 'o2bb2a')]
counterpart = dict(pairs + [(second, first) for first, second in pairs])
library = set(re.findall(r'cell\s*\(\s*"?(\w+)"?\s*\)', open(liberty).read()))
instance = re.compile(r'^\s*(sky130_fd_sc_hd__(\w+?)_(\d+))\s+(\\\S+\s|\S+)\s*\((.*?)\);', re.M | re.S)
pin = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)')
cells = {}
driver = {}
for match in instance.finditer(text):
    name = match.group(4).strip()
    pins = {pin_name: net.strip() for pin_name, net in pin.findall(match.group(5))}
    cells[name] = (match, pins)
    for output in ('X', 'Y'):
        if output in pins:
            driver[pins[output]] = name
registers = [name for name in cells if name.startswith(register)]
if len(registers) != 1:
    sys.exit('mutant: %d registers named %s' % (len(registers), register))
queue = [cells[registers[0]][1]['D']]
while queue:
    net = queue.pop(0)
    if net not in driver:
        continue
    match, pins = cells[driver[net]]
    changed = 'sky130_fd_sc_hd__%s_%s' % (counterpart.get(match.group(2), ''), match.group(3))
    if changed in library:
        open(target, 'w').write(text[:match.start(1)] + changed + text[match.end(1):])
        print('mutant: %s %s is now %s' % (match.group(1), driver[net], changed))
        sys.exit(0)
    queue += [net for pin_name, net in pins.items() if pin_name not in ('X', 'Y')]
sys.exit('mutant: no gate to change in the cone of ' + register)
endef
export eco_cone_mutant

# The ECO's netlist with one gate of ring_status[3]'s cone changed must fail the layout proof and
# name that register.
eco1-equivalence-selftest: $(ECO_EQUIVALENCE_DIR)/eco.v $(ECO_NETLIST) $(SRAM_LIB)
	rm -rf $(ECO_EQUIVALENCE_DIR)/selftest
	@mkdir -p $(ECO_EQUIVALENCE_DIR)/selftest
	python3 -c "$$eco_cone_mutant" $(ECO_EQUIVALENCE_DIR)/eco.v $(ECO_EQUIVALENCE_DIR)/selftest/cone.v \
	    '\u_config_crossing.ring_status[3]' $(LIB_SLOW)
	if $(call run_eco_equivalence,layout $(ECO_NETLIST) $(ECO_EQUIVALENCE_DIR)/selftest/cone.v \
	    $(ECO_EQUIVALENCE_DIR)/selftest/work) > $(ECO_EQUIVALENCE_DIR)/selftest/proof.log 2>&1; then \
	    echo "selftest: the ECO proof passed a netlist with a changed gate in the cone"; exit 1; fi
	grep -q 'layout FAIL (exit [12])' $(ECO_EQUIVALENCE_DIR)/selftest/proof.log
	grep '^eco equivalence: difference at u_config_crossing\.ring_status\[3\]' $(ECO_EQUIVALENCE_DIR)/selftest/proof.log
	@echo "selftest: the ECO proof found the changed gate in ring_status[3]'s cone as it should"

# ECO AGAINST RELEASE 1.3
# Only the next state of the registers that the patch changes is left out. Their outputs, every
# other register pin, the scan chains, the outputs and the macro pins are compared.
eco1-equivalence-release: $(ECO_EQUIVALENCE_DIR)/eco.v $(ECO_RELEASE_EQUIVALENCE_DIR)/release.v $(SRAM_LIB)
	$(call run_eco_equivalence,release $(ECO_RELEASE_EQUIVALENCE_DIR)/release.v $(ECO_EQUIVALENCE_DIR)/eco.v \
	    $(ECO_RELEASE_EQUIVALENCE_DIR)/work '$(ECO_CHANGED_REGISTERS)' $(ECO_CHANGED_COUNT)) \
	    2>&1 | tee $(ECO_RELEASE_EQUIVALENCE_DIR)/proof.log

# Without the exception the proof must fail at the changed registers and nowhere else. With it, a
# netlist whose first nand2 has become a nor2, outside the changed cones, must fail at another register.
eco1-equivalence-release-selftest: $(ECO_EQUIVALENCE_DIR)/eco.v $(ECO_RELEASE_EQUIVALENCE_DIR)/release.v $(SRAM_LIB)
	rm -rf $(ECO_RELEASE_EQUIVALENCE_DIR)/selftest
	@mkdir -p $(ECO_RELEASE_EQUIVALENCE_DIR)/selftest
	if $(call run_eco_equivalence,release $(ECO_RELEASE_EQUIVALENCE_DIR)/release.v $(ECO_EQUIVALENCE_DIR)/eco.v \
	    $(ECO_RELEASE_EQUIVALENCE_DIR)/selftest/whole) > $(ECO_RELEASE_EQUIVALENCE_DIR)/selftest/whole.log 2>&1; then \
	    echo "selftest: the release proof passed the ECO with every next state compared"; exit 1; fi
	grep '^eco equivalence: difference at ' $(ECO_RELEASE_EQUIVALENCE_DIR)/selftest/whole.log \
	    > $(ECO_RELEASE_EQUIVALENCE_DIR)/selftest/whole.points
	test "$$(grep -cF 'at $(ECO_CHANGED_REGISTERS)' $(ECO_RELEASE_EQUIVALENCE_DIR)/selftest/whole.points)" \
	    -eq $(ECO_CHANGED_COUNT)
	test "$$(wc -l < $(ECO_RELEASE_EQUIVALENCE_DIR)/selftest/whole.points)" -eq $(ECO_CHANGED_COUNT)
	sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' $(ECO_EQUIVALENCE_DIR)/eco.v \
	    > $(ECO_RELEASE_EQUIVALENCE_DIR)/selftest/outside.v
	! cmp -s $(ECO_EQUIVALENCE_DIR)/eco.v $(ECO_RELEASE_EQUIVALENCE_DIR)/selftest/outside.v
	if $(call run_eco_equivalence,release $(ECO_RELEASE_EQUIVALENCE_DIR)/release.v \
	    $(ECO_RELEASE_EQUIVALENCE_DIR)/selftest/outside.v $(ECO_RELEASE_EQUIVALENCE_DIR)/selftest/outside \
	    '$(ECO_CHANGED_REGISTERS)' $(ECO_CHANGED_COUNT)) > $(ECO_RELEASE_EQUIVALENCE_DIR)/selftest/outside.log 2>&1; then \
	    echo "selftest: the release proof passed a netlist with a changed gate outside the cones"; exit 1; fi
	grep '^eco equivalence: difference at ' $(ECO_RELEASE_EQUIVALENCE_DIR)/selftest/outside.log \
	    | grep -vF 'at $(ECO_CHANGED_REGISTERS)'
	@head -n 3 $(ECO_RELEASE_EQUIVALENCE_DIR)/selftest/whole.points
	@echo "selftest: the release proof failed at the changed registers without the exception and at the changed gate with it, as it should"
