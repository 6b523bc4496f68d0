# ==============================================================================
# upe8_eco1.toml: sign-off configuration of upe8 after functional ECO 1
# ==============================================================================

# The cell stays upe8, so the limits, power sources and modes are upe8's
include = ["signoff/upe8.limits.toml", "signoff/upe8.power.toml"]
design  = "designs/upe8_eco1.json"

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

# The patched sources resynthesized by the released script, which the
# equivalence check compares with, and the DEF and GDS of the ECO stage
[files]
synth = "build/upe8_eco1/synth/upe8.v"
def   = "build/upe8_eco1/eco.def"
gds   = "build/upe8_eco1/eco.gds"

# ------------------------------------------------------------------------------
# Frozen database
# ------------------------------------------------------------------------------

# The ECO starts from a copy of release 2.0's database after its ECO stage,
# held to runs/layout-upe8.sha256, and must keep what the chip has placed
# around the block and every start cell where it was.
[frozen]
start  = "build/upe8_eco1/start.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The changed cones (eco/upe8_eco1.patch, scripts/eco_cones.py):
#   u_header._2147__108   TIELO that held bit 6 of header byte 42 at 0
#   u_merge._06668__225   TIELO that the frozen netlist propagated into the merge
#   u_merge._06668_       AO32 and
#   u_merge._06669_       AO221 of the merge's byte 42 bit 6 (data_reg[86] of
#                         entries 0 and 1), rebuilt from the resynthesized cone
#   u_ring._3404_ to _3413_, _3724_ to _3727_
#                         the ring node's read answer bit 0 and status bits
#                         26 and 27, rebuilt with the REVISION decode
#   u_header.hdr6_rqi     the new rqi pipeline flops of header stages 6 and 7
#   u_header.hdr7_rqi
#   u_update.upd_static[58], u_banks.ctx_static[58]
#                         static bit 58 in the refill and bank paths, present
#                         in the frozen synthesized netlist but swept as dead
#                         by the layout flow while bit 58 was reserved
# The removed cells leave placement, and the added flops join the clock tree
# at a leaf of the clock gate that the resynthesized netlist puts them behind.
except = [
  "u_header._2147__108",
  "u_merge._06668_",
  "u_merge._06668__225",
  "u_merge._06669_",
  "u_ring._3404_",
  "u_ring._3405_",
  "u_ring._3407_",
  "u_ring._3408_",
  "u_ring._3409_",
  "u_ring._3412_",
  "u_ring._3413_",
  "u_ring._3724_",
  "u_ring._3725_",
  "u_ring._3726_",
  "u_ring._3727_",
  "u_header.hdr6_rqi$_DFF_P_",
  "u_header.hdr7_rqi$_DFF_P_",
  "u_update.upd_static[58]$_DFF_P_",
  "u_banks.ctx_static[58]$_DFF_P_",
]
reason = "functional ECO 1 (reflective QoS and REVISION): fifteen gates of the old byte 42 and ring answer cones are removed and four new flip-flops join the clock tree; every other start cell keeps its place"

# Bounds of the ECO itself, from its run (runs/upe8_eco1-01.rst): 84 cells
# of the copied cones and 4 flip-flops added, the 15 gates above removed, no
# start cell moved, and the nets that lost their wires (193) with those that
# the detailed router touched around them, 249 in the layout signed off and
# rebuilt equal (the trial layout before the threshold voltage was kept
# rerouted 261).
[[goal]]
figure = "cells_added"
max = 88

[[goal]]
figure = "cells_removed"
max = 15

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 249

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
build   = "LEVEL=upe8_eco1 sh tests/faults/plant.sh broken_chain"
command = "make LEVEL=upe8_eco1 scan-shift"
says    = "FAIL  chain  5"
needs   = ["build/upe8_eco1/eco.v", "build/upe8_eco1/scan_chains.txt"]
release = true

[[fault]]
name    = "reset_removed"
build   = "LEVEL=upe8_eco1 sh tests/faults/plant.sh reset_removed"
command = "make LEVEL=upe8_eco1 reset-4state"
says    = "FAIL  m_axis_tvalid unknown"
needs   = ["build/upe8_eco1/eco.v"]
release = true

[[fault]]
name    = "no_handshake"
build   = "LEVEL=upe8_eco1 sh tests/faults/plant.sh no_handshake"
command = "make LEVEL=upe8_eco1 clock-switch"
says    = "FAIL  low phase of"
needs   = ["build/upe8_eco1/eco.v"]
release = true

[[fault]]
name    = "clock_unhooked"
build   = "LEVEL=upe8_eco1 sh tests/faults/plant.sh clock_unhooked"
command = "make LEVEL=upe8_eco1 clock-tree"
says    = "FAIL  clk_core reaches no register or SRAM clock pin"
needs   = ["build/upe8_eco1/eco.def"]
release = true

[[fault]]
name    = "slvt_swap"
build   = "LEVEL=upe8_eco1 sh tests/faults/plant.sh slvt_swap"
command = "make LEVEL=upe8_eco1 slvt"
says    = "FAIL  SLVT is"
needs   = ["build/upe8_eco1/eco.def"]
release = true

[[fault]]
name    = "no_ingress_hold"
build   = "tclsh tests/faults/drop_ingress_hold.tcl build/upe8_eco1/handoff/upe8_func_a_ss.lib"
command = "make LEVEL=upe8_eco1 check-models MODEL_MODES=func_a MODEL_CORNERS=ss SIGNOFF_REPORT=none"
says    = "FAIL  func_a ss ingress: no hold arc at"
needs   = ["build/upe8_eco1/handoff/upe8_func_a_ss.lib", "build/upe8_eco1/handoff/upe8.lef", "build/upe8_eco1/handoff/upe8.v", "build/upe8_eco1/handoff/upe8.spef"]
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
