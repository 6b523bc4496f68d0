# ==============================================================================
# upe8b1.toml: sign-off configuration of revision B1 of upe8
# ==============================================================================

# The cell stays upe8, so the limits, power sources and modes are upe8's
include = ["signoff/upe8.limits.toml", "signoff/upe8.power.toml"]
design  = "designs/upe8b1.json"

# The constraint audit of the port paths took 52 minutes of its 60 alone, and
# ran out beside other work, so every time-out is doubled
patience = 6

# ------------------------------------------------------------------------------
# Modes, the main one first
# ------------------------------------------------------------------------------

[[mode]]
name = "func_a"
sdc  = ["constraints/upe_func_a.sdc"]

[[mode]]
name = "func_b"
sdc  = ["constraints/upe_func_b.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/upe_shift.sdc"]

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# The synthesized netlist of the patched sources, which the mapping of the
# spare cells is proved against, and the DEF and GDS of the metal-only ECO
[files]
synth = "build/upe8b1/synth/upe8.v"
def   = "build/upe8b1/eco.def"
gds   = "build/upe8b1/eco.gds"

# ------------------------------------------------------------------------------
# Metal-only change of revision B
# ------------------------------------------------------------------------------

# The start is revision B's layout after its ECO stage (held to
# runs/layout-upe8b.sha256, and built first where missing). Spare cells are
# reconnected in metal, so every base layer, the placement and the clock
# tree stay, and so do M1 and the layers from V5 up: every reconnection
# lands on a pin through V1, and the new branches run on M2 to M5.
[frozen]
start  = "build/upe8b1/start.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]

# The layer item of M1 counts the VIA12 cuts that land on M1 pins, and every
# pin that joins or leaves a net gains or loses such a cut, which changes V1
# as the specification allows. Listed are the 60 nets whose VIA12 cuts
# differ in place from revision B's in run upe8b1-01 (a cut that stays in
# place while its pin changes net is no change of the layer). They are nets
# of the change table that flow/eco_metal.tcl writes
# (build/upe8b1/eco_metal/changes.tsv), and their wires on M1 and their
# wiring on M6 and above are held net by net by the ECO stage's own check
# (scripts/eco_wires.py held), which fails the stage otherwise.
except = [
  "_1559_",
  "_1561_",
  "_1562_",
  "_1563_",
  "_1564_",
  "_1565_",
  "_1566_",
  "eco_spread_and_0",
  "eco_spread_and_1",
  "eco_spread_and_2",
  "eco_spread_and_3",
  "eco_spread_and_4",
  "eco_spread_and_5",
  "eco_spread_and_6",
  "eco_spread_and_7",
  "eco_spread_n_far",
  "eco_spread_n_near",
  "eco_spread_next",
  "eco_spread_next_n",
  "eco_spread_nor_0",
  "eco_spread_nor_1",
  "eco_spread_nor_2",
  "eco_spread_nor_3",
  "eco_spread_nor_4",
  "eco_spread_nor_5",
  "eco_spread_nor_6",
  "eco_spread_nor_7",
  "eco_spread_q",
  "eco_udp_source_0",
  "eco_udp_source_1",
  "eco_udp_source_2",
  "eco_udp_source_3",
  "eco_udp_source_4",
  "eco_udp_source_5",
  "eco_udp_source_6",
  "eco_udp_source_7",
  "net8564",
  "spare_f18_low",
  "spare_f19_low",
  "spare_f30_flop0_qn",
  "spare_f30_low",
  "spare_f31_low",
  "spare_f32_low",
  "spare_f42_low",
  "spare_f43_low",
  "spare_f44_low",
  "spare_f45_low",
  "spare_f46_low",
  "spare_f56_low",
  "spare_f58_low",
  "spare_f68_low",
  "spare_f69_low",
  "spare_f70_low",
  "u_header._0243_",
  "u_header._0244_",
  "u_header._0245_",
  "u_header._0246_",
  "u_header._0247_",
  "u_header._0248_",
  "u_ring._1833_",
]
reason = "revision B1 changes the masks V1 to V4 and M2 to M5 of revision B alone; the 60 listed nets land new VIA12 cuts on the pins that join them, or lose those of the pins that leave them"

# No cell is added, removed, resized or moved, and no net is rerouted but
# those whose connections the mapping changes (flow/eco_metal.tcl, which
# lists them in build/upe8b1/eco_metal/changes.tsv: 67 in run upe8b1-01).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 67

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "upe_revision_ties"
reason = "sixteen tie cells whose outputs are constants until a metal-only change; no input of the block can toggle them, and the REVISION read that carries them is checked by the bench's rqi_source_spread run"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's model ORs each write into the old word, so the project's own
# overwriting model stands in for it
[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["sim/fakeram_256x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement, and the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.clock_select_q*"]
reason = "CLK_SEL, a ring register, enters a two-flop synchronizer in each of the clk_a and clk_b handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_mux.enable_a_q*", "u_clock_mux.enable_b_q*"]
reason = "each gate enable enters a two-flop synchronizer in the other source's handshake and one in clk_ring as CLK_STATUS"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.transfer_request_q*"]
reason = "the four-phase request of a core register write or snapshot enters a two-flop synchronizer in clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.transfer_data_q*", "u_ring.transfer_select_q*"]
reason = "ring data and register select are held while the request is high and taken in clk_core only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_core.ack_q*"]
reason = "the acknowledge of the four-phase transfer enters a two-flop synchronizer in clk_ring"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_core.snapshot_*"]
reason = "counter snapshots are held in clk_core and copied in clk_ring only after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["rst$*"]
reason = "the core domain reset enters a two-flop synchronizer in clk_ring, which answers core accesses while it is seen"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func_a", "func_b"]
reason = "asynchronous reset pins, asserted at once and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in shift the reset synchronizers, which no scan chain passes, still take the pins alone"

# ------------------------------------------------------------------------------
# Faults of the own checks
# ------------------------------------------------------------------------------

# Each build damages the netlist or layout that the check's make target reads,
# or patches the RTL, inside the copy. Built files over 1 MB are copied only
# when sign-off reads them, so the checks' inputs are named under needs.

[[fault]]
name    = "broken_chain"
build   = "LEVEL=upe8b1 sh tests/faults/plant.sh broken_chain"
command = "make LEVEL=upe8b1 scan-shift"
says    = "FAIL  chain  5"
needs   = ["build/upe8b1/eco.v", "build/upe8b1/scan_chains.txt"]
release = true

[[fault]]
name    = "reset_removed"
build   = "LEVEL=upe8b1 sh tests/faults/plant.sh reset_removed"
command = "make LEVEL=upe8b1 reset-4state"
says    = "FAIL  m_axis_tvalid unknown"
needs   = ["build/upe8b1/eco.v"]
release = true

[[fault]]
name    = "no_handshake"
build   = "LEVEL=upe8b1 sh tests/faults/plant.sh no_handshake"
command = "make LEVEL=upe8b1 clock-switch"
says    = "FAIL  low phase of"
needs   = ["build/upe8b1/eco.v"]
release = true

[[fault]]
name    = "clock_unhooked"
build   = "LEVEL=upe8b1 sh tests/faults/plant.sh clock_unhooked"
command = "make LEVEL=upe8b1 clock-tree"
says    = "FAIL  clk_core reaches no register or SRAM clock pin"
needs   = ["build/upe8b1/eco.def"]
release = true

[[fault]]
name    = "slvt_swap"
build   = "LEVEL=upe8b1 sh tests/faults/plant.sh slvt_swap"
command = "make LEVEL=upe8b1 slvt"
says    = "FAIL  SLVT is"
needs   = ["build/upe8b1/eco.def"]
release = true

[[fault]]
name    = "spare_removed"
build   = "LEVEL=upe8b1 sh tests/faults/plant.sh spare_removed"
command = "make LEVEL=upe8b1 spare-check"
says    = "FAIL  reach  band:"
needs   = ["build/upe8b1/eco.def", "build/upe8b1/scan_chains.txt", "build/upe8b1/eco_metal/mapping.tsv"]
release = true

[[fault]]
name    = "no_ingress_hold"
build   = "tclsh tests/faults/drop_ingress_hold.tcl build/upe8b1/handoff/upe8_func_a_ss.lib"
command = "make LEVEL=upe8b1 check-models MODEL_MODES=func_a MODEL_CORNERS=ss SIGNOFF_REPORT=none"
says    = "FAIL  func_a ss ingress: no hold arc at"
needs   = ["build/upe8b1/handoff/upe8_func_a_ss.lib", "build/upe8b1/handoff/upe8.lef", "build/upe8b1/handoff/upe8.v", "build/upe8b1/handoff/upe8.spef"]
release = true

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The corner and the SRAM power stand in the specification's limits. The drop
# is fed at the bumps, 40 um apart on each rail with VDD and VSS offset by
# 20 um. The floorplan stage writes their places from flow/bumps.tcl, one
# point on each M9 strap of a bump's bundle, and make power-sources copies
# them into signoff/upe8.power.toml, which is included above.
[power]
mode     = "func_a"
workload = "test=workload"
