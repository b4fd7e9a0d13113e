# Gated unit against its ungated form

# Run inside Yosys (yosys -q -y low_power/prove_gates.py) with GATE_UNIT,
# GATE_GOLDEN_RTL, GATE_CANDIDATE_RTL and GATE_CELLS (a Liberty file with
# the clock gate cell) in the environment.
import glob
import os
import sys

from pyosys import libyosys as ys

unit = os.environ["GATE_UNIT"]
golden_rtl = os.environ["GATE_GOLDEN_RTL"]
candidate_rtl = os.environ["GATE_CANDIDATE_RTL"]
cells = os.environ["GATE_CELLS"]


def fail(message):
    print(f"gate proof {unit}: FAIL, {message}", flush=True)
    sys.exit(1)


def sources(folder):
    package = os.path.join(folder, "ogf_pkg.sv")
    others = sorted(path for path in glob.glob(os.path.join(folder, "*.sv")) if path != package)
    return " ".join([package] + others)


def bit_key(bit):
    return (bit.wire.name.str(), bit.offset) if bit.wire else ("constant", bit.data)


def register_bits(module):
    found = set()
    for cell in module.selected_cells():
        if cell.type.str() in ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"):
            found.update(bit_key(bit) for bit in cell.getPort(ys.IdString("\\Q")).to_sigbit_vector())
    return found


design = ys.Design()

# read the ungated unit of the changed revision
print(f"gate proof {unit}: reading {golden_rtl}", flush=True)
ys.run_pass(f"read_slang -top {unit} {sources(golden_rtl)}", design)
ys.run_pass(f"hierarchy -top {unit}; proc; flatten; opt_clean", design)
golden_bits = register_bits(design.top_module())
ys.run_pass(f"rename {unit} gold; design -stash gold", design)

# read the gated unit, the gate cell kept as a box
print(f"gate proof {unit}: reading {candidate_rtl}", flush=True)
ys.run_pass(f"read_liberty -lib {cells}", design)
ys.run_pass(f"read_slang -top {unit} {sources(candidate_rtl)}", design)
ys.run_pass(f"hierarchy -top {unit}; proc; flatten", design)

# Drop the bench's assertions, which hold no logic.
ys.run_pass("delete t:$check t:$print; opt_clean", design)
module = design.top_module()

# Follow the flat module's connections, bit by bit, to a single name.
alias = {}
for left, right in module.connections():
    for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
        alias.setdefault(bit_key(a), bit_key(b))


def resolve(signal):
    bits = []
    for bit in signal.to_sigbit_vector():
        name = bit_key(bit)
        seen = set()
        while name in alias and name not in seen:
            seen.add(name)
            name = alias[name]
        bits.append(name)
    return bits


# Read each gate as the enable of the registers that it clocks: a register
# behind a gate takes its input where the gate's enable (or test enable)
# is high and holds otherwise, on the gate's own clock.
gates = [cell for cell in module.selected_cells() if cell.type.str().startswith("\\ICG")]
registers = 0
for gate in gates:
    pins = {name.str(): signal for name, signal in gate.connections_.items()}
    gated = resolve(pins["\\GCLK"])
    enable = module.Or(ys.IdString(f"$gate_enable${gate.name.str()}"), pins["\\ENA"], pins["\\SE"])
    behind = [cell for cell in module.selected_cells()
              if cell.type.str() == "$dff" and resolve(cell.getPort(ys.IdString("\\CLK"))) == gated]
    if not behind:
        fail(f"gate {gate.name.str()} clocks no register")
    for cell in behind:
        module.addDffe(ys.IdString(f"{cell.name.str()}$enabled"), pins["\\CLK"], enable,
                       cell.getPort(ys.IdString("\\D")), cell.getPort(ys.IdString("\\Q")))
        module.remove(cell)
        registers += 1
    module.remove(gate)
if not gates:
    fail("no clock gate in the gated unit")
print(f"gate proof {unit}: {len(gates)} gates read as the enables of {registers} registers", flush=True)

# Hide the names inside the gate wrappers, so that every register keeps
# its own name where the two designs are matched.
ys.run_pass("rename -hide w:*_gate.*", design)

# Hold the test enable low, as in functional mode, and drop it as a port,
# since the ungated unit has none.
scan_en = module.wire(ys.IdString("\\scan_en"))
if scan_en is None:
    fail("the gated unit has no scan_en input")
scan_en.port_input = False
module.connect(ys.SigSpec(scan_en), ys.SigSpec(ys.Const(0, 1)))
module.fixup_ports()

# Match the registers one to one by name.
gated_bits = register_bits(module)
if gated_bits != golden_bits:
    missing = sorted(golden_bits - gated_bits)[:4]
    extra = sorted(gated_bits - golden_bits)[:4]
    fail(f"the registers differ: {len(golden_bits - gated_bits)} only ungated {missing}, "
         f"{len(gated_bits - golden_bits)} only gated {extra}")
print(f"gate proof {unit}: {len(golden_bits)} register bits matched by name", flush=True)
ys.run_pass(f"opt_clean; rename {unit} gate; design -stash gate", design)

# Pair every register by name and prove that, from any state in which the
# pairs agree, outputs and next states agree for every input.
ys.run_pass("design -copy-from gold -as gold gold; design -copy-from gate -as gate gate", design)
ys.run_pass("equiv_make gold gate equiv; hierarchy -top equiv", design)

# Merge the logic that is built alike in both designs first, which leaves
# the solver the gated registers' cones.
ys.run_pass("equiv_struct", design)
ys.run_pass("equiv_simple -undef", design)
ys.run_pass("equiv_induct -undef", design)
ys.run_pass("tee -o " + os.environ.get("GATE_STATUS", "/dev/null") + " equiv_status", design)
ys.run_pass("equiv_status -assert", design)
print(f"gate proof {unit}: PASS, every register and output equal to the ungated form", flush=True)
