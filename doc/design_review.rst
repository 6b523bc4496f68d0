.. ===========================================================================
.. design_review.rst : review findings against the plan and their cover
.. ===========================================================================

========================
Radome-UPE design review
========================

1. Scope
========

The plan was read against the requirements by reviewers who had no part in
it, working concrete cases through it. A second reading added cases D1 to
D5. Each row below gives the failing case, its severity, the fix that is now
in the specification, and the test or run that covers it. Run names are
those of the testbench (``+test=NAME``) or of the flow. A reading of the
first signed-off layout (its run records, constraints, flow scripts and
picture) added the implementation findings I1 to I5, and a reading of
release 1.0 added I6 to I9. A reading of the plan for the 8-bank
derivative ``upe8`` against the released block added U1 to U5. A reading of
the hand-off timing models against flat timing, port by port and clock pin
by clock pin, and of the derivative's record and stall figures, added M1 to
M7 for release 2.0. A reading of the plan for functional ECO 1 of ``upe8``
(``upe8_eco1``) added E1 to E5, and its runs added E6 to E12. A reading
of release 2.1 added F1 to F3, a reading of the plan for revision B of
``upe8`` (``upe8b``) added B1 to B5, and the runs of revision B added B6 to
B14. A reading of the plan for revision B1 (``upe8b1``), a metal-only change
on revision B, added S1 to S3, a reading of release 3.0 added G1 to G3, and
the runs of revision B1 added K1 to K11. Faults at clock and reset
boundaries found in the RTL that every design shares, and their mend by
revision C of ``upe8`` (``upe8c``), added C1 to C4.

2. Findings
===========

The findings are listed in the order in which they were raised.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A one-beat packet of 90 bytes behind a 40-byte header needs two egress
       cycles, but the header size was known only in cycle 3, so the next
       packet was accepted in cycle 1 and met the tail beat.
     - high
     - Header-size table of two bits a slot in flip-flops, read with the
       port's TUSER slot in the acceptance cycle, written by refills in their
       order cycle.
     - ``lengths``, ``one_bearer`` (full-rate 90-byte packets behind 36),
       ``refills`` (header size changed between two packets)
   * - R2
     - A refill sweep through one bank, one a cycle, overflowed the write
       buffer because the throttle acted only on ingress.
     - high
     - The throttle also holds refills to the bank. Depth 8, level 3,
       derived from the reaction time.
     - ``refills`` (sweep with and without traffic), buffer overflow
       assertion
   * - R3
     - Refills waiting for one bank forced a stall every 16 cycles while
       packets used only the other banks.
     - high
     - Refills issue on a lane of their own beside a packet start in another
       bank.
     - ``refills`` (``s_axis_tready`` never falls), ``workload``
   * - R4
     - Bank 0 starts at cycles 0 (S), 3 (T), 4 (S), 5 (U), 6 (V). A buffered
       old value of S drained over a newer direct write-back.
     - medium
     - While a bank's buffer holds anything, every write-back goes into it,
       replacing an entry of the same slot.
     - ``one_bank`` (that pattern), pipeline model
   * - R5
     - With a two-entry slice and the hold decided late, a beat was accepted
       into a held port register and lost, and a hold swallowed the
       extra-beat gap.
     - medium
     - Hold and ready registered from the same next count, extra-beat stall
       taken in an advancing cycle only (see also D1).
     - ``backpressure``
   * - R6
     - A core reset alone reset ``CLK_SEL`` and stopped clk_core, leaving
       ``refill_rsp_valid`` stuck high.
     - high
     - The mux and ``CLK_SEL`` are reset only at power-on. Port qualifiers
       are forced low during a core reset.
     - ``core_reset`` (mode A and mode B)
   * - R7
     - A ring read of a core counter during a core reset waited for a
       snapshot that never came.
     - high
     - Core registers are answered at once with status 1 while the ring
       node sees the core in reset. All ring responses are in place.
     - ``core_reset``, ``registers``
   * - R8
     - The ring chain's scan pins were timed on clk_core, leaving the first
       SI pin of chain 31 unconstrained in shift.
     - medium
     - ``scan_in[31]`` and ``scan_out[31]`` are timed on clk_ring.
     - early sign-off in shift mode, scan shift simulation of chain 31
   * - R9
     - An 8 um bank channel cannot hold an 8-entry write buffer with its
       forwarding select.
     - medium
     - Buffers and selects are placed at the channel mouths. The channels
       hold only the SRAM port muxes and hold buffers.
     - first placement, channel density and global-route congestion
   * - R10
     - clk_a's 500 ps phases leave no margin in a delay-annotated switch
       simulation.
     - medium
     - Switch simulation with zero cell delay. Duty-cycle distortion is
       judged by the pulse-width checks of static timing.
     - netlist switch simulation, sign-off pulse-width checks
   * - R11
     - The budget table's distances did not match the floorplan.
     - low
     - Read path about 520 ps and issue path about 275 ps, recomputed.
     - placed timing at the slow corner, worst SRAM paths
   * - R12
     - The kit's SRAM model ORs writes, so a refill over a used slot
       corrupted the TEID in simulation.
     - low
     - The project's own overwriting model is used in every simulation.
     - ``refills`` (refill over a used slot, then a packet of it)
   * - R13
     - The refill response delay varied with waits and holds.
     - low
     - Responses in request order, at most 64 advancing cycles.
     - ``refills``, ``backpressure`` (order and bound checked)
   * - D1
     - One refused egress beat stopped ingress for eight cycles, because the
       pipeline kept delivering while the slice held two. Refusing every
       fifth beat left 563 Gb/s where the MAC takes 819.
     - high
     - The pipeline holds when the buffer holds two, decided from the same
       next count as the ingress stop, so one refused beat costs one held
       cycle and a two-entry buffer suffices.
     - ``backpressure`` (tready low every fifth cycle, throughput 4/5)
   * - D2
     - A core reset cleared the write buffers but kept the SRAMs, so a
       bearer repeated numbers, and a cleared header-size table no longer
       matched the static words.
     - high
     - A core reset sets every header-size entry to the invalid code, so
       every slot must be refilled. The first response after it is
       undefined.
     - ``core_reset`` (packets dropped until refilled)
   * - D3
     - The asynchronous assertion of core reset reached running logic and
       the ports in the middle of a cycle.
     - medium
     - Two flip-flops set only at power-on follow each reset synchronizer,
       so the domain reset asserts at a clock edge.
     - ``core_reset`` (outputs fall at an edge within 3 cycles), crossing
       check
   * - D4
     - After a core reset in mid-packet, the rest of the packet was taken
       as a new one, and an open egress packet was never closed.
     - high
     - In-packet flags kept through a core reset. The ingress discards up
       to TLAST and the egress sends a closing beat.
     - ``core_reset`` (cut ingress and egress packets)
   * - D5
     - A read repeated in a held cycle met a refill's static write on the
       same single-port SRAM.
     - medium
     - Nothing is ordered or written in a held cycle. Reads in flight are
       repeated with the address of the consuming stage.
     - ``backpressure`` (refill right behind a packet of the slot during a
       hold)
   * - I1
     - Hold repair added 8,794 buffers (13 % of the placed cells), almost
       all on scan hops, with the cause not found. The chains were stitched
       by location before the tree existed, so 989 of the 2,291 hold misses
       after the tree were scan hops between clock branches.
     - high
     - The chains are ordered along the built tree, so that 20,460 of the
       21,185 hops stay within one leaf net. Hold repair uses the delay
       cells HB1xp67 to HB4xp67 and pads no end that meets.
     - ``cts-03`` (hold endpoint classes before and after), ``route-03``
       (2,144 hold cells), ``make scan-shift`` on the new order
   * - I2
     - No post-route ECO stage, although the deliverables name ECO scripts.
     - medium
     - ``make eco`` times the routed layout as sign-off does, puts a delay
       cell before each end under 2 ps of hold, repairs setup and limits on
       routed wires, and routes incrementally. ``make signoff`` runs it.
     - ``eco-01`` (179 hold ends repaired, timing table before and after)
   * - I3
     - The router's final hold report read -7.8 ps at seven ingress input
       ports where sign-off read +1.8 ps, so the handed-over timing would
       depend on which timer wrote it.
     - medium
     - The router's timer gives a port path no credit for the clock path
       that the reference register shares with the capture register. The
       ECO stage and the model check time in the open timer with
       sign-off's extraction and settings, and equal sign-off's slack.
     - ``eco-01`` (worst setup and hold of each mode and corner against
       sign-off), ``make check-models``
   * - I4
     - ``constraints/upe_ports.sdc`` sources a helper file of the sign-off
       command's installation, so the constraints could not be handed over
       as they stand.
     - medium
     - The hand-off writes each mode's constraints from the routed layout
       with the port budgets and reference pins as values, and reads them
       back in the open timer without the helper.
     - ``make handoff`` (constraints read back with equal slack)
   * - I5
     - The README gave one clk_core skew and insertion figure, while the
       target holds in each mode.
     - low
     - The README gives skew and insertion for func_a, func_b and shift,
       each with its run and commit.
     - ``release-1.0`` (clock tree check in each mode)
   * - I6
     - The timing models of release 1.0 left out the block's OCV: 16 of 32
       port-group figures lay 5.1 to 15.8 ps from sign-off, setup reading
       better and hold worse, so a chip timed with them would miss setup
       loss at the outputs and chase hold misses at the inputs.
     - high
     - The router writes its input checks with the derates but its
       clock-to-output arcs without them. Each model's arcs are moved port
       by port onto the block's own slack with sign-off's derates
       (``flow/handoff_shift.py``), and the chip reads the model with its
       own derates kept off it (``doc/integration.rst`` section 2.2).
     - ``release-1.1`` (diagnosis of the paths, ``make check-models`` at
       every mode, corner and group at two operating points, release fault
       ``no_ingress_hold``)
   * - I7
     - The clock switch tables of ``doc/interface.rst`` were typed by hand
       from the same facts as ``doc/clock_switch.json``, and nothing
       checked that they matched.
     - medium
     - ``scripts/clock_switch.py`` writes the tables into the document
       between marked lines, and ``make switch-tables`` in CI fails when
       the document differs from what it writes.
     - ``make switch-tables``, ``make switch-tables-test`` (a changed poll
       mask is caught)
   * - I8
     - func_a setup fell from +39.0 ps (signoff-02) to +32.9 ps
       (release-1.0) with the cause not found.
     - low
     - The worst path moved. The setup repair after the tree fed one
       fan-out branch of ``s_axis_tuser[18]`` through two cells where
       signoff-02 had one (+27.4 ps) and left ``u_ingress._17229_`` at LVT
       (+9.4 ps), because the repair stops at its own 5 ps margin in a
       timer that reads these ports 22 ps low. Not a fault, nothing changed.
     - ``release-1.1`` (both paths stage by stage, ``scripts/compare_paths.tcl``)
   * - I9
     - TT timing models were shipped but not checked.
     - medium
     - The model check times TT as well as SS and FF, in both modes.
     - ``release-1.1`` (``make check-models``)
   * - U1
     - The derivative would build and test the 7-bank design: the top's
       ``NUM_BANKS`` defaults to 7, the design description has no parameter
       key, a bench may not override parameters, and synthesis, the flow
       and the hand-off named the level ``upe``. A wrapper level would move
       every instance path that the clock and constraint scripts name.
     - high
     - The top ``upe8`` is written from ``rtl/upe.sv`` by
       ``scripts/derive_level.py`` with only the module name and the default
       of ``NUM_BANKS`` changed, so every instance path is ``upe``'s. The
       scripts take the level's name, description and build folder. The
       bench takes its top and bank count from the description's defines and
       stops unless the ID register reads that count.
     - every bench run (ID against ``UPE_BANKS``), ``make bench-level-test``
       (the 8-bank bench fails on the 7-bank top), ``make level-rtl-check``,
       ``upe8-signoff-01`` (design and bench at 8 banks)
   * - U2
     - Any edit of the shared RTL lays out release 1.x again, whose func_a
       margin sits on the path that the derivative stresses.
     - high
     - The derivative differs only in its generated top, and no RTL or
       layout input of ``upe`` changed. CI holds the 7-bank netlist to
       release 1.1's checksum.
     - ``make netlist-checksum`` and ``netlist-checksum-test`` in CI,
       ``levels-01`` (the 7-bank layout rebuilt through the ECO stage equal
       to release 1.1's, ``make layout-checksum``)
   * - U3
     - The only 8-bank placement used the ingress from before the
       acceptance-path change, and placement reads that path optimistic
       once the reference register's clock is late-derated.
     - medium
     - Size and outline from a fresh synthesis at 8 banks. The derivative is
       judged after the tree at SS with scan, gates, OCV and uncertainty.
       func_a read -29.2 ps at placement and +9.6 ps after the tree, so the
       acceptance path was not restructured.
     - ``upe8-synth-01``, ``upe8-place-01``
   * - U4
     - The bump pattern is centred on the die, so the wider die moved the
       VDD strap to 21.2 um from the corner SRAMs, and the drop sources of
       the sign-off configuration were typed coordinates of the 7-bank die.
     - medium
     - The bump phase is a setting of each level, and the M7 straps follow
       it. ``upe8``'s phase starts the pattern from the west core edge as in
       ``upe``. ``make power-sources`` writes each configuration's sources
       from the bump places, and ``make drop-estimate`` runs the drop at
       placement before the outline is fixed.
     - ``make power-sources-check`` in CI for both levels,
       ``upe8-synth-01`` (drop estimate), ``upe8-signoff-01`` (sign-off drop)
   * - U5
     - Both levels shared the router's work folder, which each floorplan
       run deletes.
     - low
     - The work folder lies inside each level's build folder.
     - ``levels-01`` (both levels built side by side), CI (both levels run
       side by side)
   * - M1
     - The timing models carried recovery arcs of ``core_rst_n`` and
       ``ring_rst_n`` against clk_a, clk_b and clk_ring (-178 to +16 ps at
       SS), which flat timing does not make: it bounds the pins' paths to
       the reset synchronizers by a 1 ns maximum delay without clock latency
       and leaves removal from the pins untimed.
     - medium
     - The reset arcs are left out of the functional models, with the
       reason in the integration notes (section 3.4), as are arcs at
       ``test_mode``, ``scan_en`` and ``clk_scan``, which are constant or
       deselected there. The model check fails on any arc at these ports and
       shows the flat recovery slack of the reset pins.
     - ``release-2.0`` (``make check-models`` on both levels),
       ``make check-models-test`` (the router's model fails on its reset
       arcs)
   * - M2
     - The router's minimum period of a clock pin counted only the registers
       that the pin clocks directly: clk_a read 482.7 ps in ``upe8``'s
       func_a model at SS, where clk_core, which clk_a sources, needs
       924.7 ps.
     - medium
     - The minimum period of each clock pin is set to the block's own, from
       the paths of every clock that the pin sources in the mode, and the
       model check compares it with flat timing within 5 ps.
     - ``release-2.0``, ``make check-models-test`` (the router's model
       fails on clk_a's period)
   * - M3
     - The scan chain ports keep budgets in the functional modes and have
       arcs in the models, but the arcs were neither corrected nor checked.
     - low
     - The scan ports are corrected like the interface ports and form two
       groups of the model check (chains on clk_core and on clk_ring).
     - ``release-2.0`` (both levels, within 5 ps at both operating points)
   * - M4
     - With the reset arcs left out, no port arc relates to the other source
       clock of a mode (clk_b in func_a), and the timer then skips the pulse
       width and period checks at that pin. The model check's first run
       read them as zero.
     - low
     - Those two checks are left out of that mode's model. The pin clocks
       only its gate's handshake there, whose registers the other mode's
       model covers. The model check fails if the arcs are present.
     - ``release-2.0``
   * - M5
     - The router's pulse width checks at the source clock and clk_ring read
       up to 55 ps narrower than sign-off's worst pulse width at the pin's
       registers.
     - low
     - Kept as written, because they are pessimistic. The model check
       compares them with sign-off's records and fails if a model reads more
       than 5 ps wider.
     - ``release-2.0``
   * - M6
     - The stall figures of the two levels came from traffic that differed
       between them, because the bench drew slots from a pool that grows
       with the bank count.
     - low
     - The ``stalls`` run sends one packet sequence over slots 0 to 1,791 to
       both levels. Both stall alike, since that traffic never reaches bank
       7 (specification, section 12.4).
     - ``make bench-stalls`` in CI, ``make bench-stalls-test``
   * - M7
     - The record of ``upe8`` was written by a run without the constraint
       checks, and the record check lists every figure of a run that the
       file lacks, so the release run would have failed on the timed
       endpoints and exceptions.
     - low
     - The constraint checks were recorded in a run of their own on the same
       layout.
     - ``runs/signoff.csv``, ``release-2.0`` (record check of ``upe8``)
   * - E1
     - The released ECO stage does not fit a patched copy. With nothing to
       repair it keeps its input's GDS and netlist, so the result would be
       release 2.0's layout, and its legalization and resizing would move
       start cells that no ``except`` list names.
     - high
     - The ECO has a stage and target of its own (``eco/layout.mk``,
       ``flow/eco_patch.tcl``). Start cells are locked through placement,
       routing and antenna repair and set back to placed before anything is
       written. Fill, reports, GDS and DEF always come from the patched
       database. A goal of the configuration allows no moved start cell.
     - ``upe8_eco1-01``: ``frozen`` placement passes, ``cells_moved`` 0, and
       the GDS digest differs from release 2.0's; ``upe8_eco1-signoff-01``
   * - E2
     - The own checks and faults would judge release 2.0. The scan-shift
       check reads a chain listing that only placement writes, and the
       faults of ``upe8``'s configuration name ``build/upe8``.
     - medium
     - The ECO stage writes the chain listing again from the patched
       database (``flow/scan_listing.tcl``), and every fault, own check and
       model check of ``signoff/upe8_eco1.toml`` names ``build/upe8_eco1``.
     - ``upe8_eco1-signoff-01``: six faults of ``upe8_eco1`` caught, scan shift with
       the new chain lengths
   * - E3
     - The incremental route is not confined to the changed nets. The router
       also touches neighbouring wires, so a bound taken from the changed
       nets alone fails, and a new long net gets no antenna repair.
     - medium
     - Rerouted nets are bounded by the figure of the ECO's run (261, of
       which 193 lost their wires). The antenna check runs after the route,
       with repair and a second detailed route when it finds any, before
       fill. Skew, insertion and port paths are read again in each mode by
       the whole sign-off and the own checks.
     - ``upe8_eco1-01``, ``upe8_eco1-signoff-01`` (``nets_rerouted`` goal, clock
       checks, model check)
   * - E4
     - ``REVISION`` at 0x030 breaks the registers run, which expects status 3
       there, and the ring node would answer it as a core register with
       status 1 during a core reset.
     - medium
     - The patch takes 0x030 out of the bench's unmapped list, and
       ``REVISION`` is decoded in the ring domain. The ``rqi_revision`` run
       reads it during a core reset and expects status 0 and the value 1.
     - ``rqi_revision`` (``make bench-eco1`` and ``bench-eco1-test`` in CI),
       ``registers`` on the patched RTL
   * - E5
     - A new flip-flop clocked by where it sits would take the clock gate of
       its neighbours, whose enable differs, so a packet with nothing
       behind it would carry the previous packet's ``rqi``.
     - medium
     - Each new flip-flop takes the nearest leaf of the clock gate that the
       resynthesized netlist puts it behind and joins the scan chain that
       passes that leaf (``flow/eco_patch.tcl``).
     - ``rqi_revision`` (isolated packet), ``equiv`` of ``upe8_eco1``,
       ``upe8_eco1-01`` (leaves and chain joins)
   * - E6
     - The layout flow had swept static bits 58 to 63 of the bank and update
       stages as dead, while the frozen synthesized netlist still holds
       them, so a comparison with the synthesized netlist alone finds no
       change on ``u_banks.ctx_static[58]`` and ``u_update.upd_static[58]``.
     - medium
     - ``scripts/eco_cones.py`` copies each changed cone gate by gate until
       it reaches a net that the routed netlist already has, so a register
       that the routed netlist lacks is copied too and put on a leaf of its
       clock gate.
     - ``upe8_eco1-01`` (4 flip-flops added), ``equiv`` of ``upe8_eco1``
   * - E7
     - The fault ``reset_removed`` patches ``rtl/upe_merge.sv``, while the
       reset check of ``upe8_eco1`` reads the patched copy in its build
       folder, which was not made again, so the fault would not reach the
       check.
     - medium
     - The reset check depends on the RTL that it reads, so the copy is made
       again from the damaged source before the check runs. Its own test
       (``make reset-4state-test``) patches the rtl folder that the
       design's file list points into.
     - ``make LEVEL=upe8_eco1 reset-4state-test``, ``upe8_eco1-signoff-01``: fault
       ``reset_removed`` of ``upe8_eco1`` caught
   * - E8
     - The stall comparison of the two sizes confined the bearers to slots 0
       to 1,791, which fill the same 7 banks at both sizes, so it showed
       nothing of the eighth bank.
     - low
     - The ``stalls`` run gains a placement that spreads the same bearer
       sequence over every bank, and a run over all 2,048 bearers of
       ``upe8``. The eighth bank halves uniform stalls, from 17.8 to 8.6 per
       10,000 packets over seeds 1 to 8 (specification, section 12.4).
     - ``make bench-stalls-table``, ``make bench-stalls`` and
       ``bench-stalls-test`` in CI
   * - E9
     - The ECO stage named its new flip-flops with plain brackets, while the
       database escapes the brackets of every synthesized name. Sign-off's
       extraction then wrote SPEF names that its timer could not find, and
       the power check stopped.
     - medium
     - ``flow/eco_patch.tcl`` escapes the brackets of every name that it
       creates, as the database's Verilog reader does.
     - ``upe8_eco1-01`` (section 6), ``upe8_eco1-signoff-01`` (power check of
       ``upe8_eco1``)
   * - E10
     - The cone comparison found changed ends by random values alone, which
       never met the ring node's compare of a 14-bit address and the node
       number. The ``REVISION`` read path looked unchanged and was left out
       of the layout, and a net that agrees with another on every random
       value could be taken for it.
     - high
     - The equivalence checker proves which registers differ between the
       frozen and the resynthesized netlist (``netlist_difference``,
       ``tools/synth.mk``), and those are changed ends too. Inside the
       instances whose RTL the patch touches, every gate of a cone is
       copied rather than matched to a layout net by its values.
     - ``upe8_eco1-01`` (section 6: ``equiv``, ``rtl`` and ``gatesim``
       failed on the layout without it and pass on the layout with it)
   * - E11
     - The block's abstract carries the implant shapes (LVTN, LVTP, SLVTN,
       SLVTP) as obstructions, so it changes with every gate or fill of
       another threshold voltage. The plan took the LEF to stay equal
       because no pin or strap moves. Seven copied gates were SLVT and the
       fill placer put SLVT fill into LVT gaps, and the LEF differed.
     - medium
     - Only LVT fill gives way, copied gates take their LVT versions and
       new fill is LVT, so the implant shapes stay as released.
     - ``make LEVEL=upe8_eco1 handoff-lef-check`` (equal to release 2.0's
       LEF), ``upe8_eco1-01`` (section 6)
   * - E12
     - Copied gates read the ring number ports directly, where the rest of
       the block reads them behind the ports' input buffers.
     - low
     - ``scripts/eco_cones.py`` connects a copied gate to the output of the
       port's input buffer.
     - ``electrical`` of ``upe8_eco1-signoff-01`` (port buffers)
   * - F1
     - ``make LEVEL=upe8_eco1 signoff`` in a fresh clone with an empty
       ``build/`` stopped at once: no rule made ``build/upe8/eco.odb``, the
       frozen level's database, which only ``make release`` built first.
     - high
     - ``eco/layout.mk`` builds the frozen level's database and synthesized
       netlist by a nested make when they are missing, and the copy is
       taken only after they match the frozen level's digests.
     - ``upe8_eco1-signoff-02`` and ``upe8_eco1-signoff-03`` (from an empty
       ``build/``), ``release-3.0`` (ECO 1's views build ``upe8`` before
       ``upe8``'s own step)
   * - F2
     - The ``nets_rerouted`` goal of ``signoff/upe8_eco1.toml`` kept the
       trial layout's 261, while the signed-off layout, which rebuilds
       equal, reroutes 249.
     - low
     - The goal is 249, the figure of the signed-off layout.
     - ``upe8_eco1-signoff-02``, ``release-3.0`` (``goals`` of
       ``upe8_eco1``)
   * - F3
     - The banner of the interface document named ``upe`` alone.
     - low
     - The banner names every design that the document describes.
     - reading of ``doc/interface.rst``
   * - B1
     - The spares are created after the scan swap, which alone connects a
       flip-flop's scan enable. A spare flip-flop with every input tied
       would load its data input at every shift edge, and every later stage
       of its chain would read a constant.
     - high
     - The cluster's tie holds the gates' inputs and the flip-flops' data
       inputs only. Each spare flip-flop's scan enable goes to ``scan_en``
       when it is created, and its scan input is left to the stitch.
     - scan shift check of ``upe8b`` (32 chains, 168 spare flip-flops on 21
       of them), spare check (``spare scan enable``, ``spare scan input``)
       and ``spare-check-test`` (a spare flip-flop's scan enable on its
       tie fails), ``upe8b-signoff-01``, ``release-3.0``
   * - B2
     - A design whose name differed from its top was taken for an ECO, so a
       full build ``upe8b`` with top ``upe8`` had no ECO stage and no frozen
       level, and the flow read ``flow/levels/upe8.mk`` instead of
       ``upe8b``'s.
     - medium
     - A design's kind is decided by whether it is declared an ECO of a
       frozen level (``ECO_FROM``). Synthesis and the flow get the design's
       name (settings, build folder) apart from its top (``DESIGN_NAME``),
       and the firmware revision header is written for every design with
       ``REVISION``.
     - ``upe8b-01`` (full build through the ECO stage), ``upe``, ``upe8``
       and ``upe8_eco1`` rebuilt to their digests in ``upe8b-01`` and
       ``release-3.0``, ``upe``'s netlist checksum in CI
   * - B3
     - The macro rows reach both core edges and the bank channels hold cells
       up to 42 um from the band, so one reach bound of 15 um with no
       cluster in the channels could not hold.
     - medium
     - Distances are Euclidean. Gate-only clusters stand in the channels
       and gaps, full ones in the gaps, and the bounds are 15 um to a full
       cluster in the band and the north-middle gap, 25 um to a gate-only
       and 45 um to a full cluster in the channels and gaps (specification,
       section 14.4).
     - spare check's reach figures on the routed layout (``upe8b-01``,
       ``release-3.0``), ``spare-check-test`` (a cluster removed fails)
   * - B4
     - Eight of the sixteen revision ties drive nothing at value 2, and
       synthesis and the floorplan step's dead-logic removal and tie repair
       would sweep or rename them with no check failing.
     - medium
     - Fixed instance names, ``set_dont_touch`` in synthesis and
       ``dont_touch`` ahead of the floorplan step's removal, by patterns
       that match nothing in ``upe`` or ``upe8``. The spare check counts the
       sixteen ties by name with each bit's net on one tie of its pair.
     - spare check of ``upe8b`` (``ties 16 of 16, value 2``),
       ``spare-check-test`` (a revision tie removed fails), ``upe``'s
       netlist checksum in CI, ``upe8`` rebuilt to its digests
   * - B5
     - The tie wrapper holds no procedure or branch, and each of its bits is
       constant, so toggle coverage would score it 0 %.
     - low
     - Coverage excludes ``upe_revision_ties`` with a written reason
       (``signoff/upe8b.toml``).
     - ``coverage`` of ``upe8b`` in ``upe8b-signoff-01`` and
       ``release-3.0``
   * - B6
     - The channels and gaps cannot all be met from their mouths: the
       deepest cells of seven channels sit 42 um from the band, and a
       gate-only cluster at the mouth would be about 42 um from them.
     - medium
     - The gate-only cluster of a channel or a gap stands at its middle, and
       the full cluster of a gap 5 um further from the band. This takes 84
       full and 14 gate-only clusters, 1.9 % of the placed cells where the
       plan estimated about 1.5 % (specification, section 14.5).
     - spare check of ``upe8b-01``: channel 21.1 of 25 um to a gate-only
       and 32.1 of 45 um to a full cluster
   * - B7
     - At spare creation ``scan_en`` is already a buffer tree, so a spare
       flip-flop's scan enable on the port net would add a long unbuffered
       load.
     - low
     - A spare flip-flop's scan enable takes the leaf of the ``scan_en``
       tree that its nearest scan flip-flop uses.
     - spare check (scan enable reaches ``scan_en``), scan shift check,
       ``electrical`` of ``upe8b-signoff-01``
   * - B8
     - Repair may resize a spare flip-flop, since the flip-flops are left
       free for the tree builder, so a spare's kind may differ from the
       plan's ``SDFHx1``.
     - low
     - Accepted and listed: two spare flip-flops are ``SDFHx2`` in
       ``upe8b-01``. The spare check counts any SDFH drive as a spare
       flip-flop. A metal-only fix that needs the exact drive must read the
       layout.
     - spare check of ``upe8b-01`` (``SDFHx1 166, SDFHx2 2``); open
       weakness
   * - B9
     - After the kind change the flow was given the ECO's name as its level
       and read ``flow/levels/upe8_eco1.mk``, which does not exist, so the
       first empty-build run of ``upe8_eco1`` stopped at its timing read.
     - medium
     - The flow gets the frozen level's settings for an ECO
       (``FLOW_LEVEL``).
     - ``upe8_eco1-signoff-02`` (first attempt failed, second passed),
       ``release-3.0``
   * - B10
     - The ``registers`` run of the bench does not read 0x030, and the
       reference model's ``REVISION`` is not compared with the design
       during a run; only the ``REVISION`` runs read the register.
     - low
     - Not changed; listed as an open weakness. The ``upe8b`` bench run
       (``make bench-upe8b``) reads 0x030 after power-on and during core
       resets in both modes and fails on ECO 1's RTL.
     - ``bench-upe8b``, ``bench-upe8b-test`` in CI; open in ``upe8b``,
       closed in ``upe8b1`` (G3)
   * - B11
     - The block's abstract carries the implant shapes as obstructions, and
       the spare clusters add LVT implant where ``upe8`` had other cells or
       fill, so ``upe8b``'s LEF differs from ``upe8``'s outside its pins.
     - low
     - Accepted: the pins, the metal obstructions and the outline are equal;
       only the LVTN, LVTP, SLVTN and SLVTP shapes differ. The integration
       notes say so.
     - ``make LEVEL=upe8b handoff-lef-pins`` (2,728 pins equal) and its
       failing test, ``upe8b-01`` (section on the LEF)
   * - B12
     - The drop-source check of ``upe8b`` wrote its bump places under a
       header naming ``upe8b`` and compared them with
       ``signoff/upe8.power.toml``, whose header names ``upe8``, so CI
       failed on equal bump places.
     - low
     - The check names the design's top, whose file it compares.
     - ``power-sources-check`` of ``upe8b`` in CI, ``power-sources-test``
       (a moved point fails)
   * - B13
     - The spare check reads the routed DEF for the spares' kinds, ties,
       scan and clock connections and reach. It does not look at the spare
       gates' outputs, so a spare gate that repair had connected into a
       path would not fail it.
     - low
     - Not changed; listed. ``flow/spares.tcl`` leaves every gate output
       unconnected and marks the gates ``dont_touch``, and ``equiv`` and
       ``structure`` of the sign-off pass with no entry for spares.
     - ``upe8b-signoff-01``, ``release-3.0``; closed by the spare check of
       this release (G3)
   * - B14
     - The release's views step of ``upe8b`` was to hold its LEF's pins to
       ``upe8``'s, but the ``Makefile`` set the step's list of checks after
       adding the pin check to it, so release 3.0 ran the views step
       without it.
     - medium
     - The list names the pin check for every design with a LEF to match.
       Release 3.0's views were checked after the run with ``make
       LEVEL=upe8b handoff-lef-pins`` on its own build.
     - ``release-3.0`` (section on the abstract); the next release's views
       step
   * - S1
     - For six of the eight port bits the register's QN drives one inverter
       whose output feeds both the register's own hold gate and the merge's
       byte-21 gate, so an XOR on that inverter's output would sit inside the
       hold loop and the register would toggle every cycle with
       ``SOURCE_SPREAD`` and slot bit ``i`` at 1.
     - high
     - The ECO stage traces each bit from ``config_udp_source[i]`` to the
       inverter output that reaches the merge and moves only the merge
       gate's pins (A2 and A3 of its AO32) to the XOR2's output; the hold
       gate and the scan input stay (specification, section 15.4).
     - ``source_spread`` run (each of slot bits 0 to 7, back to back and
       with gaps, ``UDP_PORTS`` read after traffic), ``equiv`` of
       ``upe8b1`` (the ECO netlist against the resynthesized patched RTL)
   * - S2
     - Nets that the mapping changes already run on M6 and M7, so routing a
       changed net again whole on M2 to M5 would remove those shapes and
       break the held layers.
     - high
     - Wire on M6 and above is never cut or routed. A changed net with such
       wire keeps all of its remaining wire and gets only a new branch; the
       cut of a branch that led to a pin that left the net stops at the held
       layer. The stage's own check fails if any net changes on M1 or on M6
       and above, or if a net outside the change table changes at all.
     - ``upe8b1-01`` (held check: 66,919 nets, every one outside the table
       unchanged), ``frozen`` of ``upe8b1`` (layers M6 to M9 and V5 to V9:
       0 changes)
   * - S3
     - Freezing "M1 and its vias" would freeze V1, which every reconnection
       changes, since each new pin is reached through a VIA12.
     - low
     - The held layers are named in the ``[frozen]`` table (M1, M6 to M9, V5
       to V9), and the documents say that V1 to V4 and M2 to M5 change. See
       K2 for how the sign-off counts VIA12.
     - ``frozen`` of ``upe8b1``
   * - G1
     - ``make LEVEL=upe8b signoff`` from an empty ``build/`` stopped at
       ``frozen``, because only ``make release`` built ``upe8``'s DEF first.
     - medium
     - A design whose frozen table starts at another level's layout builds
       that layout by a nested make when it is missing and holds it to the
       level's digests (``frozen-start`` in the ``Makefile``); ``upe8b1``'s
       ECO stage builds ``upe8b``'s database the same way.
     - ``upe8b-signoff-02`` (``make LEVEL=upe8b signoff`` from an empty
       ``build/``: ``upe8`` built and held to its digests, ``frozen``
       passed; the run was ended for want of memory before its verdict),
       ``upe8b1-signoff-01`` (``upe8b`` built by ``upe8b1``'s nested make,
       both layouts equal to their digests; the first run found the
       patched sources missing, mended, and the second was stopped before
       its verdict); open until a whole run passes
   * - G2
     - Revision B keeps only +0.17 ps of hold at FF, and the metal change
       must not take it below 0.
     - medium
     - The ECO stage times the layout before and after in each mode and
       corner and fails on any failing end.
     - ``upe8b1-01``: worst hold at FF +0.17 ps before and +0.18 ps after,
       worst setup at SS +27.30 ps before and +26.28 ps after
   * - G3
     - The open weaknesses B10 (the ``registers`` run does not read
       ``REVISION``) and B13 (the spare check does not read the spare gates'
       outputs) were to be closed with this change.
     - low
     - The patched bench's ``registers`` run reads 0x030 as a read-only
       register. The spare check requires every unused spare gate's output
       to be unconnected and its inputs on its cluster's tie, and checks
       every used spare against the ECO's mapping table.
     - ``registers`` run of ``upe8b1``, ``spare-check`` and
       ``spare-check-test`` (an unused output connected, a wrong mapping
       row and a revision tie removed each fail with their own line)
   * - K1
     - Unbuffered, the ``SOURCE_SPREAD`` flip-flop's QN reached the eight
       NOR2s at 620 ps and a NOR2 its XOR2 at up to 390 ps at SS, against the
       320 ps slew limit.
     - medium
     - Ten unused spare ``BUFx2`` mend them in metal: two in series on the
       flip-flop's QN towards the NOR2s and one behind each NOR2. The
       mapping uses 30 spares where the plan estimated about 21.
     - ``upe8b1-01`` (0 slew or capacitance misses after the ECO),
       ``electrical`` of ``upe8b1``
   * - K2
     - The sign-off's layer item of M1 counts a VIA12, whose lower layer is
       M1, as an M1 change, so the 60 new and removed VIA12 cuts of the
       changed nets failed ``frozen`` although no M1 wire changed.
     - medium
     - The 60 nets whose VIA12 cuts differ in place from revision B's are
       listed under ``except`` of the ``[frozen]`` table with the reason (a
       cut that stays in place while its pin changes net is no change of
       the layer, and the sign-off refuses a name that matches no change).
       Their M1 wires and their wiring on M6 and above are held net by net
       by the ECO stage's own check, which fails the stage otherwise; every
       other net keeps M1.
     - ``upe8b1-01`` (first ``frozen`` read failed on ``layer/M1``, own
       held check), ``frozen`` of ``upe8b1``
   * - K3
     - Moving ``REVISION`` bit 0 left the low tie with no net at all, and
       the sign-off counted it as a removed cell (``cells_removed`` 1).
     - low
     - The low tie takes the high tie's unloaded net, so that each tie of
       the pair drives a net, as in revision B.
     - ``goals`` of ``upe8b1`` (``cells_removed`` 0), spare check
       (``revision_value 3``)
   * - K4
     - Held wiring shuts pins in: the old wires of a cluster's tie run over
       the spares that leave it, and the router would not enter an anchor
       pin under its own net's held wire.
     - medium
     - A changed net with no wire on a held layer (57 of the 66 routed
       nets, among them every tie and every new net) is routed again whole
       on M2 to M5. Only the nine nets with wire on M6 or above keep their
       wire and take a branch from their old pin nearest the new one. This
       departs from the plan's "every changed net keeps its shapes" only on
       layers that the change may alter.
     - ``upe8b1-01`` (route, held check, read-back)
   * - K5
     - Where a branch to a pin that left its net ran over M6, the held part
       (an M6 segment and its via stack) now leads nowhere.
     - low
     - Accepted: five port nets keep such an unloaded stub, with a short M5
       landing on its via for minimum area. The router's read-back lists
       80 dead ends on these nets and no other fault.
     - ``upe8b1-01`` (read-back: 80 dead ends, 1 overlap of a net with
       itself, no short or spacing fault)
   * - K6
     - The bench allows twelve runs, and ``upe8b1`` needs the new
       ``source_spread`` run beside the twelve of revision B.
     - low
     - The design description names ``rqi_source_spread``, the
       ``rqi_revision`` run followed by ``source_spread`` in one simulation.
     - ``bench``, ``coverage`` and ``mutants`` of ``upe8b1``
   * - K7
     - The sign-off reads the patched copy in ``build/upe8b1/src`` without
       making it, so a run started before the copy was made again read the
       old bench and failed with ``unknown run rqi_source_spread``.
     - low
     - Every make target that signs off or runs the bench makes the copy
       first; runs started by hand must do the same.
     - ``upe8b1-01`` (first function read failed, second passed)
   * - K8
     - The first cut of the wires counted any wire within half a width as
       touching, so it both left loops of dead wire and cut ties that still
       served other spares (16 tie nets open after the first splice).
     - medium
     - Wires and vias meet only at exact points, as the router writes them,
       and the stage reads the spliced layout back and stops on any open,
       short or spacing fault.
     - ``upe8b1-01`` (the failed attempts are recorded)
   * - K9
     - In the scratch session the held wires on pins that left their net
       count as shorts, so the route's own violation count cannot judge the
       layout.
     - low
     - Only the violations that touch a new branch are judged in the
       scratch session; the spliced layout is read back whole and the
       sign-off's DRC and LVS judge the GDS.
     - ``upe8b1-01``, ``drc`` and ``lvs`` of ``upe8b1``
   * - K10
     - Revision B1's database is read back from its spliced DEF, which lists
       the supply pins first, so its hand-off LEF writes VDD and VSS ahead
       of the signal pins, and the LEF pin check, which compared the pins'
       text in order, failed on equal pins.
     - low
     - The check keys each line by its pin and sorts the pins by name, so
       it compares every pin's statement whatever their order. Its test
       still fails on one pin shape moved by 54 nm.
     - ``make LEVEL=upe8b1 handoff-lef-pins`` (2,728 pins equal to
       ``upe8``'s) and ``handoff-lef-pins-test``; ``make LEVEL=upe8b
       handoff-lef-pins`` (2,728 equal)
   * - K11
     - The spare check's rule for the mapping table depended on the
       database, so in a fault's copy, which lacks the database, the check
       built the layout again over the damaged DEF and passed the
       ``spare_removed`` fault.
     - medium
     - The mapping table has a rule that only checks that it is there and
       names ``make eco`` when it is not.
     - ``upe8b1-signoff-02`` (fault missed); the faults check has not yet
       run with the fix, open
   * - C1
     - The clk_a side of the clock mux reset its view of gate B's enable to
       0 by the power-on reset synchronized in clk_a, which a stopped clk_a
       releases only at its 2nd edge after it starts. A clk_a that started
       after a power-on reset that it missed, while clk_core ran on clk_b,
       opened gate A beside the open gate B, and clk_core carried phases
       down to 300 ps. The clk_b side had the same structure.
     - high
     - Both sides' synchronizers of the other side's enable reset to 1
       (specification, section 7.3). After a power-on the first ingress and
       refill transfers move two clk_a edges later (integration notes,
       section 6.2).
     - ``mode_b`` (four power-on resets without clk_a, clk_a started under
       traffic at four phases, ``tb/README.rst``, section 2.5), failing on
       the RTL before the mend; own clock switch check
   * - C2
     - A ring write whose data flit arrived in the first cycle of the ring
       domain reset was taken by the registers that the ring reset leaves
       alone (``CLK_SEL`` and the shadows of ``OUTER_TTL`` and
       ``UDP_PORTS``), while the core kept the old value.
     - high
     - The write is qualified by the ring domain reset and is lost, as the
       interface document, section 7, gives for flits in flight.
     - ``ring_reset`` (writes of ``OUTER_TTL``, ``UDP_PORTS`` and
       ``CLK_SEL`` in ring reset), failing on the RTL before the mend
   * - C3
     - In the cycle after the core domain reset asserted, the ingress took
       a beat that the port, whose ready the reset already masked, had not
       accepted, so the in-packet flag counted the rest of a cut packet or
       discarded a new one, depending on the phase of the reset.
     - medium
     - The ingress's accept is qualified by the core domain reset. The
       refill queue's push has the same late ready, but the queue's count
       and pointers are cleared at the same edge, so it needs no change.
     - ``core_reset`` (beats on the edges around the assertion, the rest
       of a cut packet), failing on the RTL before the mend
   * - C4
     - ECO 1, revision B and revision B1 were built on the RTL before the
       mends, and revision B1's metal-only stage cannot carry the mend of
       the clock mux, which changes two synchronizers' reset value.
     - medium
     - Revision C (``upe8c``) is a full new build with revision B1's
       function, the mends and ``REVISION`` 4 (specification, section 16).
       The earlier revisions' stages stay in the tree, outside the build
       and CI, and run at commit ``0d9a460``.
     - ``mends-01`` (the three layouts, each rebuilt equal in a clean
       clone), ``mends-signoff-01``
