# The metal-only change from revision 1 to revision 2, on a base layout of
# revision 1 built by the same scripts. It keeps the change's stages proved
# on every landing; the block itself is released from signoff/vpu.toml.
include = ["signoff/vpu.limits.toml", "signoff/vpu.power.toml", "signoff/vpu_common.toml"]
name = "vpu-eco"
design = "design.json"

[vars]
build = "build/eco"
base = "build/eco-base"
clk_period = "800"

# The synthesized netlist is revision 2's, so that equivalence proves the
# changed layout against the new function
[files]
synth = "$build/synth/vpu.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Metal-only change
# Only wiring may differ from the base: the same cells in the same places,
# fill included, and the same pins, ports and outline. The layers listed are
# those held as in the base, wires, vias and fill. The change uses the signal
# layers M1 to M7 and the vias between them: the spares' pins are on M1, and
# the router takes the rewired nets, the tie nets that lose a spare input and
# a few neighbours on whatever signal layer it needs, up to M7 for a few
# long AHB input nets. The grid's M8 and M9 and their vias stay as they are.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change: spare cells are connected and wires change on the signal layers M1 to M7 and their vias alone"
