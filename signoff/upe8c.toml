# ==============================================================================
# upe8c.toml: sign-off configuration of revision C of upe8
# ==============================================================================

# The cell stays upe8, so the limits, power sources and modes are upe8's
include = ["signoff/upe8.limits.toml", "signoff/upe8.power.toml"]
design  = "designs/upe8c.json"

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

# The synthesized netlist of the patched sources, and the DEF and GDS of the
# routed database after the released ECO stage
[files]
synth = "build/upe8c/synth/upe8.v"
def   = "build/upe8c/eco.def"
gds   = "build/upe8c/eco.gds"

# ------------------------------------------------------------------------------
# Drop-in for upe8
# ------------------------------------------------------------------------------

# Revision C is a full new build, so only what the chip has placed around the
# block is compared with upe8's layout after its ECO stage (held to
# runs/layout-upe8.sha256, and built first where missing): ports, pin
# shapes, pin order and outline.
[frozen]
start  = "build/upe8/eco.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "revision C replaces upe8 in the chip without a change around it"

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
build   = "LEVEL=upe8c sh tests/faults/plant.sh broken_chain"
command = "make LEVEL=upe8c scan-shift"
says    = "FAIL  chain  5"
needs   = ["build/upe8c/eco.v", "build/upe8c/scan_chains.txt"]
release = true

[[fault]]
name    = "reset_removed"
build   = "LEVEL=upe8c sh tests/faults/plant.sh reset_removed"
command = "make LEVEL=upe8c reset-4state"
says    = "FAIL  m_axis_tvalid unknown"
needs   = ["build/upe8c/eco.v"]
release = true

[[fault]]
name    = "no_handshake"
build   = "LEVEL=upe8c sh tests/faults/plant.sh no_handshake"
command = "make LEVEL=upe8c clock-switch"
says    = "FAIL  low phase of"
needs   = ["build/upe8c/eco.v"]
release = true

[[fault]]
name    = "clock_unhooked"
build   = "LEVEL=upe8c sh tests/faults/plant.sh clock_unhooked"
command = "make LEVEL=upe8c clock-tree"
says    = "FAIL  clk_core reaches no register or SRAM clock pin"
needs   = ["build/upe8c/eco.def"]
release = true

[[fault]]
name    = "slvt_swap"
build   = "LEVEL=upe8c sh tests/faults/plant.sh slvt_swap"
command = "make LEVEL=upe8c slvt"
says    = "FAIL  SLVT is"
needs   = ["build/upe8c/eco.def"]
release = true

[[fault]]
name    = "spare_removed"
build   = "LEVEL=upe8c sh tests/faults/plant.sh spare_removed"
command = "make LEVEL=upe8c spare-check"
says    = "FAIL  reach  band:"
needs   = ["build/upe8c/eco.def", "build/upe8c/scan_chains.txt"]
release = true

[[fault]]
name    = "no_ingress_hold"
build   = "tclsh tests/faults/drop_ingress_hold.tcl build/upe8c/handoff/upe8_func_a_ss.lib"
command = "make LEVEL=upe8c check-models MODEL_MODES=func_a MODEL_CORNERS=ss SIGNOFF_REPORT=none"
says    = "FAIL  func_a ss ingress: no hold arc at"
needs   = ["build/upe8c/handoff/upe8_func_a_ss.lib", "build/upe8c/handoff/upe8.lef", "build/upe8c/handoff/upe8.v", "build/upe8c/handoff/upe8.spef"]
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
