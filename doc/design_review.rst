..
   ===========================================================================
   design_review.rst : review findings against the block plan
   ===========================================================================

================================
Panzhihua-MCIF Design Review
================================

1 Scope
=======

The findings below come from a review of the block plan against the
requirements. Each was worked through as a concrete case, and the plan and
the specification carry its fix. A second review of the plan added the
cases S1 to S5. The revision C change (``REL_MIN``) was reviewed before its
ECO was signed off, against its specification text, its RTL difference and
the ECO plan, by a reviewer with no part in the change, which added C1 to
C3. Revision D's analysis, its recovery plan and spare-cell plan, its flow
pieces and the region and port-branch refinement of the revision C ECO
(commit dc5a248) were reviewed before the first routed run of revision D,
by a reviewer with no part in them, which added D1 to D15 and found no
failing case in the refinement. Revision E (``INFO.REVISION`` and
``STATUS.REL_LOW`` made from revision D's spare cells in metal) was
reviewed before its sign-off runs, after two trial routes of the change had
settled its method, by a reviewer with no part in it, which added E1 to E5
and found no failing case in the logic of the spare cells against the RTL
difference, in the setting edge t + 11 and the other cases of the
functional specification (section 8.1), in the read paths of ``INFO`` and
``STATUS``, in the scan joins and chain lengths, in the cells (none added,
moved or resized), in the routed change (new wire on M2 to M4 only, every
changed net joined to all its pins, no shape on another net's pin or wire)
or in the timing of the two paths between the clocks. The corrected timing
models of release 1.4 (the cause analysis, the model step, both hand-off
comparisons and the integration notes' instructions) were reviewed after
run 18 by a reviewer with no part in them, within a 40-minute limit, which
added M1 to M8; the reviewer did not run an integrator session of its own
or the probes, and did not read ``port_parasitics.py`` line by line. The
clock-tree comparison, added after the review in answer to M5, was not
reviewed. Revision F's timing plan (physical design plan, section 14) was
reviewed before its sign-off run by a reviewer with no part in it, within
a 40-minute limit and against the reports of its first layout (commit
fa95a9f), of a placement and a layout of the plan's changes and of the
first sign-off run, which added F1 to F16 but ran no layout and did not
cover the RTL patch, the testbench runs of revision F, power, IR drop, DRC
or LVS. Revision F's constraints, floorplan, clock plan, closure
records, worst paths, layout picture and hand-off were reviewed before its
release run by a reviewer with no part in them, within a 30-minute limit
and against the layout of commit 6802591 and the part of its sign-off run
that had finished, which added V1 to V9. That review found the constraints
equal to the locked limits, did not see the hand-off of F (its folder was
not yet written, so no integrator session was run), and did not cover the
RTL, the testbench runs, power, IR drop, DRC, LVS or the mutants. The test
or run that covers each finding is named in the last column.
An integrator trial of revision F's hand-off (the steps of the integration
notes, section 10, at SS and FF in the open timer, on a top with one model
instance, a clock buffer, a divider flop for ``clk_reg`` and chip flops at
a few ports) was run before the release run by a reviewer with no part in
it, which added I1 to I4 and found positive slack against revision F's
budgets at every port it read, but it did not cover the TT and scan-shift
models, the LEF, GDS, netlist or SPEF beyond their checksums, a balanced
chip clock tree or the flat timing of the netlist.
Revision G's plan (physical design plan, section 15), its RTL patch and
its flow changes were reviewed before any RTL change landed, by a reviewer
with no part in them, within a 30-minute limit, which added G1 to G12; the
reviewer ran no timing session. Revision G's plan, run record and README
were reviewed before the release run by another reviewer with no part in
the work, within a 25-minute limit, which added P1 to P10; that review did
not see the last sign-off run or the hand-off of G, and did not read the
testbench files or the full patch.
Testbench runs are named by their ``+test`` value.

2 Findings
==========

The table lists every finding with its failing case, severity, fix and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The window advanced only on valid input pixels, so the last 8 pixels
       of a line left 560 clocks late and the flush lines never moved it.
     - High
     - A column strobe of ``WIDTH`` + 8 steps per output line, started by
       the input line or by the line timer (specification, section 7.2).
     - ``min_blank``, ``workload``: the exact edge of every output pixel
       across line and frame ends.
   * - R2
     - The latency was counted from pixel (x + 8, y + 3) with the
       look-ahead counted twice, 8 clocks off.
     - High
     - Latency defined once, from input (x, y + 3) to output (x, y), with
       L read from ``INFO`` (specification, section 5).
     - Every run checks each pixel's edge; ``FIGURE extra_latency`` at most
       40 (locked goal).
   * - R3
     - Block 0 of a line could not be prepared in time, and the swap at the
       first output line of a row made block 0 read the old bank.
     - High
     - The vector stage runs ahead, block 0 is prepared in the blanking, and
       the banks swap after the last step of line 8B + 7
       (specification, section 6.2).
     - ``workload`` (vectors differ per block and row), ``min_blank``.
   * - R4
     - Chroma read 12 clocks ahead could return the overwritten line, and an
       odd offset swapped Cb and Cr.
     - High
     - Chroma passes three line periods through its store and the same
       fixed delay as luma (specification, section 7.1).
     - ``workload`` with distinct Cb and Cr ramps, compared every cycle.
   * - R5
     - A width change let row 0 of the next frame be counted with the old
       width, so two rows were taken as one.
     - High
     - The first vector follows ``vi_sof``, and row 0 opens at the frame
       start edge with the new width (specification, section 6.2).
     - ``width_change``, both ways.
   * - R6
     - After an underrun or a pixel reset the vector link stayed misaligned
       for ever.
     - High
     - The late rest is discarded by count; after a reset or a frame error
       the link is out of step until a qualified ``vi_sof``
       (specification, sections 6.3 and 6.4).
     - ``underrun``, ``reset_pix``.
   * - R7
     - Port behaviour at each reset alone was undefined, so a master could
       wait for ever on a dropped response.
     - High
     - Cycle-by-cycle tables for each reset (interface specification,
       section 6).
     - ``reset_pix``, ``reset_reg``, each with an access at the first edge
       out of reset.
   * - R8
     - A row with an odd number of blocks left its last vector unwritten.
     - Medium
     - The last word of an odd row is written alone when the row completes
       (specification, section 6.3).
     - ``odd_blocks`` at widths 24 and 72.
   * - R9
     - Rows under 14 um beside a macro got no well taps and failed the
       30 um tap rule.
     - High
     - The floorplan script places a tap on every such row segment and
       blocks slivers too narrow for cells.
     - The floorplan check in CI (taps per row segment); the placement check
       of the early and full sign-off runs.
   * - R10
     - IR drop with one feed point per bump came to about 3.3 % at SS.
     - High
     - 16 um bump pads on the M9 straps at a 50 um pitch per rail, M8 and M9
       dense over the macro rows.
     - Sign-off ``ir`` at SS with those sources, and the per-region report.
   * - R11
     - N was to be set on synthesized cells alone, while layout adds 7,000
       to 11,000 instances.
     - Medium
     - N is set from the first placement with repair; hold delay on each
       store's bus before it branches.
     - The first placement's run record gives both counts and N.
   * - S1
     - After a pixel reset released just before a ``vi_sof``, words of the
       old frame still on the link were stored as row 0 of the new frame.
     - High
     - The link comes back in step only at a ``vi_sof`` preceded by 16 idle
       edges of ``mv_valid``; until then frames pass unfiltered
       (specification, section 6.4).
     - ``reset_pix`` with a word held on the link across the frame start.
   * - S2
     - The swap after the last row fell in the vertical blanking, so every
       frame underran and lost row 0.
     - High
     - No swap after the last row; swap 0 after input line 2
       (specification, section 6.2).
     - ``swap_edges``, ``workload`` (no ``UNDERRUN`` in clean frames).
   * - S3
     - Crossings between ``clk_pix`` and ``clk_reg`` were closed with no
       allowance for skew between the two clock ports.
     - Medium
     - A 20 ps port skew limit for the chip, added to the setup and hold
       uncertainty of every path between the clocks (interface
       specification, section 2).
     - Sign-off ``slack`` and ``sdc`` in both modes.
   * - S4
     - An underrun after an odd count read a stale vector from the SRAM.
     - High
     - Only whole pairs count; the unpaired vector reads as zero
       (specification, section 6.3).
     - ``underrun`` at odd and even counts.
   * - S5
     - The plan both continued and resynchronised after an underrun, and
       left the restart point of a short frame open.
     - Medium
     - An underrun continues the frame; an early ``vi_sof`` starts the new
       frame itself (specification, section 8).
     - ``errors``, ``underrun``.
   * - C1
     - ``REL_MIN`` is kept off clock gates, since the ECO may add none. Its
       4 flops took the ``clk_reg`` share behind gates from 62.2 % to
       60.5 %, under the clock-gating check's bar of 62.0 %, so the checks
       of revision C failed.
     - Medium
     - The check leaves out the registers listed as kept off gates
       (``eco/rev_c/ungated.txt``), and fails on a listed register that no
       flop carries or that stands behind a gate.
     - ``make check-c-cg``; two script tests of the option.
   * - C2
     - The documents gave 740 shift cycles and 148 ``clk_reg`` flops, while
       revision C's chains 6, 7 and 8 hold 743, 744 and 743 flops. A tester
       loading 740 cycles would leave the last flops of those chains with
       the previous pattern, and every unload would fail.
     - Medium
     - The specification (section 11), the physical design plan
       (section 10) and the integration notes give revision C's chains and
       its 744 shift cycles.
     - ``make check-c-scan``: the shift simulation through every chain of
       the revision C netlist; the chain check of ``make check-c-floorplan``.
   * - C3
     - Sign-off's frozen table of revision C keeps no placement, since the
       ECO removes cells, and the moved-cell goal counts macros like other
       cells, so an SRAM moved by one site would pass.
     - Low
     - The floorplan check of revision C compares every macro's place and
       orientation with revision B's layout.
     - ``make check-c-floorplan``; a script test with one macro moved.
   * - D1
     - The goal of at most 60 % of revision C's 2.563 mW of leakage at SS
       (1.538 mW) lies below the 1.805 mW that the 14 SRAMs leak by their
       typical view, so no layout change can meet it.
     - High
     - The goal stays as set and is listed open with its best figure. The
       recovery check reports the SRAMs' and the standard cells' leakage
       apart and fails on the goal.
     - ``make check-d-recovery``; run 14.
   * - D2
     - The plan's own savings (hold cells 0.78 mW, RVT 0.45 mW, less 0.06 mW
       counted twice and 0.06 mW for the spare flops) left 107.24 mW against
       the goal of 107.0 mW.
     - High
     - Hold is repaired after the move to RVT, which leaves a seventh of
       revision C's hold cells, and flops and gates move to RVT too, whose
       internal energy in Liberty lies 5 to 10 % under LVT's.
     - The ``power_mw`` goal of sign-off run 14.
   * - D3
     - The SRAM clock lead was judged at the input of the chosen tree
       buffer within 40 um, so the SRAM's own buffer and wire (64 to
       109 ps at SS) came after it, and six SRAMs stayed clocked after their
       write registers with no step failing.
     - High
     - The lead code left the clock-tree stage. ``flow/sram_clocks.tcl``
       moves each SRAM clock buffer to the feed whose arrival at the SRAM,
       with the buffer and the wire, comes nearest to 20 ps ahead of the
       registers' mean, and reports each estimate. The routed arrivals are
       in the run record.
     - Run 14, SRAM clock table.
   * - D4
     - The hold repair after the tree padded 1,243 ends on placement
       estimates, which read the SRAM clocks 50 to 60 ps late, before any
       routing.
     - High
     - Revision D repairs hold once, in the fix stage on extracted wires
       after the move to RVT. The clock-tree and global-route stages leave
       it out.
     - ``make check-d-recovery`` (hold cells against 4,378); run 14.
   * - D5
     - Delay cells placed by hold repair drove long wires, such as 131 um
       to vector bank 1, and broke the slew limit at 191 pins.
     - Medium
     - Each hold repair of revision D sizes up the cells over a limit and
       pads the few ends that this leaves short with buffers.
     - Pins over a limit in ``fix.rpt``; sign-off's electrical check.
   * - D6
     - Setup repair pads hold misses that it meets with the buffers of the
       common list, 146 after the tree.
     - Medium
     - Every cell named as a hold cell counts in the recovery figures,
       whichever repair placed it.
     - ``make check-d-recovery``.
   * - D7
     - The 47 spare flops on free ``clk_pix`` leaves took the gated share
       from 95.6 % to 95.25 %, under the bar of 95.5 %.
     - Medium
     - The clock-gating check takes a pattern of spare flops and leaves
       them out of the shares.
     - ``make check-d-cg``; a script test with spare flops, which fails
       without the pattern.
   * - D8
     - The hand-off views and the clock report read no RVT timing, so cells
       moved to RVT would have no view there.
     - Medium
     - Both scripts apply the variant's settings, and with them its
       libraries.
     - ``make check-handoff-d``; ``make check-d-clocks``.
   * - D9
     - The analysis counts a cell by the share of its end's padding that the
       end needs, so its estimates of needed cells ran low.
     - Medium
     - The plan gives no count from the analysis. The recovery figures count
       whole cells in the layout.
     - ``make check-d-recovery``.
   * - D10
     - Nothing held revision D to revision B's pins, order and outline, and
       no project check ran on revision D.
     - Medium
     - Sign-off's frozen check keeps revision B's pins, pin order and
       outline, and ``make checks-d`` runs every check of the finished
       layout on revision D, with its macros against revision B's places.
     - Sign-off frozen check; ``make checks-d``.
   * - D11
     - Only 2 of 47 spare flops lay within 25 um of a ``clk_reg`` leaf, so a
       ``clk_reg`` function could not use them as the plan said.
     - Medium
     - The islands in the register block have their flop on ``clk_reg``, and
       the plan says which islands serve ``clk_reg``.
     - Spare list of run 14 (``doc/mcif_d_spares.tsv``).
   * - D12
     - The skew between ``clk_pix`` leaves, the cause at all 647 needing
       ``clk_pix`` data ends of revision C, is left to the tree builder's
       30 ps bound.
     - Medium
     - Open. The move to RVT meets most of those ends, and the run record
       gives what remains.
     - Run 14, hold cells by class.
   * - D13
     - The plan named the tree level as the cause of the late SRAMs, while
       in revision C their clock buffers stood 87 to 103 um from the pin.
     - Low
     - Section 11.1 of the physical design plan gives the wire and the
       estimates as the cause.
     - Physical design plan, section 11.1.
   * - D14
     - The island figures of the plan were revision A's, and the plan
       misstated what the tree builder does with a dont_touch flop.
     - Low
     - Section 11.3 gives revision D's figures and says that a dont_touch
       flop stops the tree builder.
     - Physical design plan, section 11.3; ``make check-d-spares``.
   * - D15
     - ``make spares-d`` wrote the committed list before checking it.
     - Low
     - The list is written under ``build/`` and copied only when it passes.
     - ``make spares-d``.
   * - E1
     - The first text of the functional specification (section 8.1) and of
       the interface table (section 5.2) kept ``REL_LOW`` set after a clear
       in the ``clk_pix`` period after its setting edge t + 11. The RTL
       guards the set edge and the two edges after it, as for bits 0 to 4,
       so a clear whose handshake is at t + 12, with t + 11 odd, is taken at
       t + 14 and removes the bit. The run ``e_errors`` read 0x00 at edge
       28094 where the text gave 0x20.
     - Medium
     - Both texts give the rule of the RTL. A clear whose handshake is at
       t + 11 or earlier leaves the bit set, and a later one removes it.
       Commit 52e0741 made this change, with the case's expectation, before
       the review closed.
     - ``e_errors`` (clear at t + 12 with t + 11 odd), ``e_rel_min`` (clear
       at t + 11).
   * - E2
     - The hand-off check compares only the worst port of each group, and a
       port with no timed path drops out of its group. A model whose
       Liberty lacks the arcs of one ``vo_data`` bit that is not the worst
       port of ``video_out``, or that reads such a port 30 ps optimistic,
       passes ``make check-handoff``.
     - Medium
     - The black-box timing writes the worst slack of each port, as the new
       reference already does, and the check compares port by port and
       fails a port that one side times and the other does not. Compared
       so, revision D's models fail 27 of 72 group checks, mostly the hold
       of the AXI read data, which they read up to 59 ps optimistic; the
       group comparison had hidden it. The failures stay listed.
     - Script tests of ``scripts/check_handoff.py`` (a port missing from
       the model, a port 30 ps optimistic, each under a group worst that
       matches); ``make check-handoff-d`` with the arcs of ``vo_data[3]``
       removed from a copy of the slow model fails.
   * - E3
     - The pruning in ``flow/eco_e.tcl`` keeps every wire element whose two
       ends still lead to pins, and finds pins by their bounding box on any
       layer. The D, SI and SE pins of ``SDFHx1`` carry M2 shapes, so an M2
       wire that crosses such a pin on its way to another pin stays after
       the pin has left the net, and shorts the pin's new net. The stage only
       counts DRC markers and wiring faults, so ``make eco-e`` would still
       pass. Eight such pins left their nets in revision E (SI of five chain
       flops and D of ``s_axi_rdata`` bits 16, 18 and 22), and a shape check
       of the routed layout found none of them crossed.
     - Low
     - After routing, every shape of a net that lost pins is tested against
       the shapes of those pins on its own layer, and the stage stops on an
       overlap and on any DRC marker, antenna violation or wiring fault. The
       test belongs after routing because the router moves a pruned wire
       off a lost pin: run on the pruned wires before routing, it found the
       tie net of island 24 over ``spare_24_flop/D``, which the routed
       layout no longer has.
     - ``make eco-e`` (report line "lost pins overlapped", 0 in revision E;
       the stage fails on any overlap, marker or fault).
   * - E4
     - The RTL difference connects ``rel_low`` to ``u_frame`` in ``mcif.sv``
       ahead of its declaration. The simulator warns, and a compiler that
       keeps to the language standard takes the first use as an implicit
       net and rejects the later declaration.
     - Low
     - ``rel_low`` is declared with the other signals ahead of ``u_frame``.
     - No test was added: the simulator and the sign-off command's readers
       took the first patch without an error. ``make bench-e`` and sign-off
       run on the corrected patch.
   * - E5
     - The register map (interface specification, section 5.3) gives
       ``REL_MIN`` to revisions C and E, and the functional specification
       (section 4.8) applies the floor in revisions C and E. Revision D, the
       revision of release 1.2, has ``REL_MIN`` too, so software written
       from the map would take 0x02C as unmapped there.
     - Low
     - Both texts name revisions C, D and E.
     - ``rel_min`` (``make bench-c``), on the RTL that revision D lays out.
   * - M1
     - The hand-off folders took the slow and fast parasitics from the
       layout stage, so ``mcif_slow.spef`` held the layout tool's
       extraction (13.52 fF on ``s_axi_rdata[11]``'s net against
       sign-off's 11.01 fF), while the models came from sign-off's.
     - High
     - Every corner's parasitics are gathered from the views folder, which
       holds sign-off's (commit of this finding).
     - ``make handoff`` after run 18: revision E's three SPEF files have
       the checksum of sign-off's. A check of the manifest against
       sign-off's checksums is open.
   * - M2
     - The integration notes do not say how the hand-off constraints
       apply to a model instance: the ``-reference_pin`` registers and
       ``current_design`` do not exist there, the driving cells name the
       slow library, the external delays must move by the mean arrival,
       and the chip's divider must reach ``clk_reg``.
     - Medium
     - Each hand-off folder carries ``mcif_CORNER_chip.sdc`` and
       ``mcif_shift_CORNER_chip.sdc`` from ``scripts/chip_constraints.py``
       (delays moved by the mean arrival, no reference pins, no
       ``current_design``, drivers without a library), and the notes
       (section 10) give the steps, the clock definitions at the chip's
       divider included.
     - The chip-context comparison times both views under those files and
       fails on a report timed under another
       (``scripts/test_check_handoff.py``); ``scripts/test_model_step.py``
       covers the conversion and its failures.
   * - M3
     - The check's description ended output budgets at the mean arrival,
       which the code no longer does, and listed no folder for revision E.
     - Medium
     - Integration notes, section 10.1 and 10, corrected.
     - Document change.
   * - M4
     - The chip-context comparison checks the parasitics that the netlist
       side names, but not the model or netlist that each report names,
       nor that the reports are newer than the sign-off report.
     - Medium
     - The comparison is given the hand-off folder; the model report must
       name that folder's model, and both reports must be newer than the
       sign-off report and the model.
     - ``scripts/test_check_handoff.py``: a stale report and a report of
       another model fail.
   * - M5
     - The probes exercise the early clock-to-output arcs and a removed
       port, not the late derate, the clock-tree arcs or the reset arcs.
     - Medium
     - Four probes more: ``late-underated``, ``tree-underated``,
       ``swapped-derates`` and ``writer-resets``, each undoing or spoiling
       one correction, each with the fault it must provoke.
     - ``make check-handoff-probes`` at commit 46de5be: five probes
       passed; ``tree-underated`` failed, since no comparison read the
       clock-tree arcs. A clock-tree comparison was then added (commit
       956a326, integration notes, section 10.3), and in run 20 all six
       probes passed, ``tree-underated`` on 22 of 48 tree arcs; a tree
       derate missing at FF alone stays inside its bound.
       ``scripts/test_model_step.py`` for the wrong models and the probe
       judging, ``scripts/test_check_handoff.py`` for the tree
       comparison.
   * - M6
     - The view step finds the inputs bounded with
       ``-ignore_clock_latency`` only in the ``[get_ports ...]`` form; a
       ``[list ...]`` form yields none, and the reset arcs would stay
       uncorrected without an error.
     - Low
     - The view step reads every ``[get_ports ...]`` after ``-from``, the
       list form included, and stops on a bound from which it reads no
       port.
     - The parse gave ``rst_pix_n rst_reg_n`` on the list form and stopped
       on a bound with ``-to`` alone; revision E's 24 model files were
       written again and came out the same.
   * - M7
     - 26 ports that no path reaches (``s_axi_araddr[1:0]``,
       ``s_axi_awaddr[1:0]``, ``s_axi_wdata[31:12]``,
       ``s_axi_wstrb[3:2]``) are untimed on both sides and pass.
     - Low
     - ``doc/mcif_untimed_ports.txt`` lists the 26 ports and ``scan_en``.
       Both comparisons fail on a port untimed on both sides that is not
       listed, and on a listed port that is timed.
     - ``scripts/test_check_handoff.py`` (three tests); revisions A to E
       passed with the list (run 19).
   * - M8
     - The model step reads the design-wide derates alone and not the SRAM
       derates of 0.9 and 1.1; an output path through an SRAM would be
       under-derated. Whether such a path exists was not checked.
     - Low
     - None exists: no output path starts at an SRAM, and no input path
       ends at one, in revisions A and E, both modes, SS (open timer on the
       final netlist), and no view session of revisions A to E in run 19
       found an output path from one. The view step now stops if an output path starts at
       an SRAM, so the design-wide derates stay sufficient.
     - Every view session of ``make views`` and its revision counterparts
       (log line ``no output path from the 14 SRAMs``).
   * - F1
     - The first sign-off run of revision F fails its clock check. A port
       register (``u_vector_store.link_data[17]``) is clocked 35.5 ps
       after the mean arrival, over the 35.07 ps (5 % of the period) that
       the budgets allow, and 3 of 73 port registers are over. The plan
       bounds only the spread of all flops (60 ps), which permits twice
       that, and its west-band change puts three more port registers
       (``vi_valid``, ``vi_sof``, ``vi_eol``) on the frame controller's
       leaves, where ``in_sof`` was already clocked about 33 ps late.
     - High
     - The tree stage sizes up the leaf buffer of every port register
       estimated more than 20 ps after the mean (flow/port_leaves.tcl, 12
       buffers, commit 6802591). Moving those registers one buffer up the
       tree (commit a7ce236) overshot to -36.1 ps and broke the clock slew
       limit at TT. No project check bounds the port registers before
       sign-off (open, V2).
     - Sign-off clocks of commit 6802591 (run 21): port skew 31.9 ps
       against 35.07 ps. The release run (run 22) repeats it.
   * - F2
     - The west-band change was judged on the first placement alone. A
       placement with the change (44 registers in the band) passes the
       ``in_sof`` paths (``mv_ready`` +8.4 ps) but fails the line store's
       row selects by 150.3 ps on 120 endpoints
       (``luma_read_select[6]`` through slew buffers to 34 loads, 46.8 ps
       on the last net). The plan marks this class "none needed" from
       +51.1 ps, yet it is already the worst register path of the first
       layout at sign-off (+10.9 ps, SS).
     - High
     - The west-band change was withdrawn after the placement trial, and
       the band stays as revision D has it (physical design plan, section
       14.2). The row selects remain among the worst register paths.
     - make paths-f-place on the trial (-150.3 ps at 120 endpoints), and
       sign-off slack of commit 6802591 (+22.9 ps at SS, run 21).
   * - F3
     - The placed table uses ideal clocks, so it cannot show clock skew,
       the class that fails after the tree (clock-gate enables whose clock
       pins lie 164 to 207 ps ahead, gated launch flops 44 to 52 ps late).
       The tree stage misses by 38.8 ps, 5.5 % of the period and beyond
       the 5 % allowed, and the plan leaves it all to the repair.
     - Medium
     - The tree-stage table is read before routing: -37.0 ps (5.3 %)
       before repair, all of it clock skew at gated branches and clock-
       gate enables, which the repair closes. Placement timed with the
       first tree's latencies was not done (open).
     - make paths-f-cts, and sign-off slack of run 21.
   * - F4
     - The leaf-spread bound counts flops only (no clock gates, no SRAMs)
       and takes the spread of all flops, not the skew between connected
       registers, so the first layout passes it (53.7 and 39.4 ps) with
       every skew failure in place. The 60 ps is justified by revision D's
       61.4 ps, which it would fail. At FF, 45 ps is not under a scan
       flop's clock-to-output (41.4 ps on the worst FF hold path). No
       make target runs ``check_clock_tree.py --leaf-spread`` for
       revision F.
     - Medium
     - The bound stays at 60 ps (SS) and 45 ps (FF), measured over the
       clk_pix flops with the port registers apart, and make check-f-
       clocks runs it (53.8 and 40.4 ps at commit 6802591). A bound
       derived from the skew of connected registers was not made (open).
     - make check-f-clocks in the release run; tests/test_checks.py fails
       it on a spread over its bound.
   * - F5
     - ``sram_clock_report.tcl`` sets the SRAM's late arrival against the
       mean late arrival of its write registers, while hold at the SRAM
       depends on the earliest register at FF. Vector bank 1 reads a lead
       of +2.6 ps at FF, but ``write_data[7]`` is clocked 27.0 ps before
       the SRAM and holds by only +2.8 ps, the worst hold of the layout.
       The -20 ps lower bound also contradicts the plan's own rule (within
       20 ps of a 20 ps target), and the +60 ps upper bound names no
       report, while the SRAM writes end at +18.5 ps on the finished
       layout.
     - Medium
     - The bounds are -10 and +60 ps, both against the mean of the write
       registers. A bound against each SRAM's earliest write register was
       not made (open, V1).
     - make check-f-sram-leads: -1.2 to +54.7 ps at commit 6802591; sign-
       off hold at FF +1.1 ps (run 21).
   * - F6
     - The SRAM clock step keeps revision D's constants because "the
       floorplan does not move", but the plan changes the west band's
       contents and F has a new netlist and tree. On the first layout the
       leads over the mean at SS run from -8.8 to +36.3 ps against the
       20 ps target.
     - Medium
     - Not done. Revision D's constants are kept (open).
     - make sram-clocks-f: leads +9.0 to +54.7 ps at SS.
   * - F7
     - The stage table leaves out the per-pixel vector selects (the
       resamplers' ``x_select``, ``y_select``, ``fx_select`` and
       ``fy_select``, and ``vec_data`` and ``odd_hold`` with fanouts of
       27 to 40, +16.1 to +36.2 ps finished), the line store's own clock
       gates (two of them the worst after the tree), the five top-level clock
       gates failing after the tree, the SRAM writes, the port paths
       (``mv_valid`` to ``mv_ready`` +5.8 ps after the tree) and the paths
       between the clocks.
     - Medium
     - make paths-f-place, paths-f-cts and paths-f give one row per
       register stage (--stages). The reports still hold the 3000 worst
       endpoints of each path group, so stages with more slack, the SRAM
       reads among them, have no row (open).
     - make paths-f in the release run.
   * - F8
     - The decision to add no pipeline register rests on the ideal-clock
       table (logic-depth stages +6.3 ps), whose stages then missed after
       the tree (``scale_high_y`` -3.7 ps, resampler taps -30.8 ps). The
       first layout closed with +10.9 ps (SS setup) and +2.8 ps (FF hold),
       but the relayout differs (F2), and the plan gives no rule for when a
       register is added nor where.
     - Medium
     - The plan gives the trigger and the candidate stages (section 14.2).
       Neither condition arose, and no register was added.
     - make paths-f-cts; make bench-f (extra latency 25).
   * - F9
     - The plan says the three control registers' input buffers stay at the
       pins, but nothing holds them there. On the first layout the
       ``vi_sof`` port net already ran 25.0 ps to a repair buffer, and
       with the change the ``vi_valid`` port net runs 38.0 ps and its
       input path drops from +115.8 to +49.0 ps with ideal clocks, before
       its new leaf's offset from the mean is counted. Input hold at FF on
       these ports is not shown.
     - Medium
     - The west-band change was withdrawn, so the three registers stay in
       the band. The largest input port net of revision F is 18.50 fF
       (s_axi_wdata[3]) in sign-off's SS parasitics, against 19.47 fF
       (s_axi_araddr[5]) in revision E and 24.57 fF (s_axi_araddr[4]) in
       revision C.
     - scripts/port_net_caps.py on the sign-off SPEF; make check-handoff-f
       (73 of 73 and 72 of 72 at commit 6802591).
   * - F10
     - Hold at FF is not planned. The first layout holds by +2.8 ps at
       sign-off against +4.9 ps in the flow (2.1 ps apart, against a 3 ps
       repair margin) and takes 1,627 delay cells against revision D's
       1,394, with no bound on either.
     - Medium
     - Not done. The RVT recovery was left out, so revision F has 4,573
       hold cells against revision D's 1,646, and sign-off holds +1.1 ps
       at FF. A trial with the recovery and a 15 ps repair margin gave
       2,478 hold cells in the layout tool, but the recovery ended 0.6 ps
       under its own floor and the trial was not signed off (open).
     - Sign-off hold at FF (run 21) and the hold cells of the final DEF.
   * - F11
     - The first sign-off run fails its exception check, since the four
       reset bounds of ``mcif_f_func.sdc`` (lines 105 to 108) carry no
       reason. Their comment stands under the section title, with a blank
       line before the commands.
     - Medium
     - The comment now stands directly above the four lines (commit
       a7ce236).
     - Sign-off exceptions passed at commits a7ce236 and 6802591.
   * - F12
     - The 5 % SLVT budget is not enforced. SLVT is open to the repair after
       the tree with no limit, ``check_vt_mix.py`` checks 25 %, and
       ``revision_f.mk`` has no check targets (threshold mix, clocks,
       floorplan, spares).
     - Medium
     - make check-f-vt checks the SLVT share against 5 % (--max-slvt), and
       revision F's checks stand in flow/revision_f.mk.
     - make check-f-vt: 0.55 % at commit 6802591; tests/test_checks.py
       fails it over its bound.
   * - F13
     - Revision F places 45 spare islands (630 cells) where revision D has
       47 (658). The plan does not say how F meets revision D's rule, and
       ``spares-f`` copies the list without the check its comment names.
     - Medium
     - make check-f-spares runs revision D's 25 um reach on F's layout and
       compares the committed list: 45 islands, every logic cell within
       23.13 um of one. Why F placed two islands fewer than D was not
       traced (open).
     - make check-f-spares in the release run.
   * - F14
     - The plan gives the SRAM reads 86.8 ps, but that figure is the write
       path into ``g_luma[7]`` after the tree. No path from an SRAM appears
       in any of the three reports, since ``clk_pix`` is cut at 3000
       endpoints (+192.2 ps placed, +63.5 ps finished).
     - Low
     - The plan quotes 86.8 ps as the write into g_luma[7] and says that
       no SRAM read is among the reported paths. A report of the reads was
       not made (open).
     - Physical design plan, section 14.1.
   * - F15
     - One delay buffer is a 24 ps step, so the ``clk_reg`` tree cannot be
       held within 10 ps. With the change, a run on the first floorplan
       ends 11.7 ps short at the tree stage (the stage prints that the
       trees differ by more than 10 ps) and -3.1 ps at SS when finished.
       The change is not limited to revision F. The tree stages of the
       base layout and of revision D (+0.9 and -7.1 ps) do not meet its
       condition, but editing ``cts.tcl`` runs them again.
     - Low
     - The plan describes the step and the 20 ps limit on the finished
       layout (section 14.3). Revisions A to E were built again from
       nothing with the change.
     - The rebuild matched runs/r19_layout_checksums.txt on 18 layout
       files (revision E's synthesized netlist, which no flow change
       reaches, was not built); the release run compares again.
   * - F16
     - Revision F's shift mode uses ``mcif_shift.sdc``, whose reset bounds
       (842 and 1684 ps) are said to be the functional ones, which are
       701.4 and 1402.8 ps in F. Nothing escapes, since the functional
       mode checks the tighter bound. ``revision_f.mk`` speaks of pipeline
       changes in F's patch, which changes ``REVISION`` alone.
     - Low
     - The comment in revision_f.mk is corrected. The shift file's comment
       is left as it is, since revisions A to E share the file (open).
     - Sign-off constrained and sdc passed (run 21).
   * - V1
     - The worst hold of revision F is +1.1 ps at FF in both modes, from
       ``u_line_store.luma_wdata[7]`` into ``wd_in[7]`` of
       ``g_luma[6]``, whose view is typical only and whose 50 ps input
       hold is not derated. The SRAM clock arrives 23.6 ps after that
       register (170.5 against 146.9 ps), yet the SRAM lead check passes
       it at -1.2 ps, because the lead is taken against the mean of the
       write registers. The layout tool reads +4.0 ps for the same layout,
       2.9 ps more than sign-off. F5 and F10 are not answered: there is no
       FF hold margin, no bound on the 4,573 hold cells and no bound on
       each SRAM against its earliest write register.
     - High
     - Give the SRAM data and address pins a hold margin at FF in the
       repair after routing, and bound each SRAM's lead against its
       earliest write register at FF (open).
     - Sign-off hold at FF, and ``make sram-clocks-f`` with a column for
       the earliest write register.
   * - V2
     - The port registers pass sign-off's 35.07 ps bound by about 3.5 ps.
       The layout's own report puts them 13.8 ps before to 24.2 ps after
       the mean at SS, and sign-off read the first layout 7.3 ps later,
       which gives about 31.5 ps. No check before sign-off holds this
       bound (F1), since ``check_clock_tree.py`` reads only the flops' row
       of the clock report. ``port_leaves.tcl`` looks at SS alone, takes
       the late arrival against a mean of midpoints, and finds the
       registers from the 200 worst paths of each port.
     - Medium
     - Add the port registers' arrival against the mean, at SS and FF, to
       ``make check-f-clocks`` with a bound that allows for the offset to
       sign-off, and give sign-off's own figure in the run record (open).
     - ``make check-f-clocks``, and sign-off ``clocks`` (``port_skew``).
   * - V3
     - The plan keeps the 45 ps FF leaf-spread bound on the ground that it
       stays under a scan flop's clock-to-output, but the flop on the worst
       FF hold path switches in 43.7 ps (``luma_wdata[7]``, CLK to QN).
       The layout passes at 40.4 ps, while the bound would accept a tree
       that the plan's own reason rules out (F4).
     - Medium
     - Set the FF bound below the smallest clock-to-output of the scan
       flops at FF, or state another reason for 45 ps (open).
     - ``make check-f-clocks``.
   * - V4
     - Section 10 of the integration notes covers hand-off folders A to E
       only. Revision F has no row for its mean clock arrivals, the pin
       order row names ``mcif_b.pins`` for revisions B to D, and the spares
       row names revision D alone, although F ships
       ``mcif.spares.tsv``. An integrator of F has no figures to compare
       the ``.arrival`` files with.
     - Medium
     - Integration notes, section 13, gives revision F's folder, clocks,
       budgets and arrivals.
     - make check-handoff-f: 73 of 73 and 72 of 72 at commit 6802591.
   * - V5
     - ``runs/signoff.csv`` has no row for ``mcif_f``, and both finished
       sign-off runs of F ended with ``record`` in error, so a release run
       of F fails until a run with ``--record`` is committed. The run of
       commit 6802591 was still in its mutant and DRC checks when reviewed
       (``so_f4.log`` ends at ``ir``, with no verdict or figures).
     - Medium
     - The recorded run of commit 6802591 gave SIGNOFF PASS with 29 items
       passed, and its row is committed (commit b3ae492).
     - Run 21; release run 22.
   * - V6
     - The finish folder of commit 6802591 holds neither ``mcif_f.png``
       nor the SRAM clock reports, and ``doc/images/mcif_f_routed.png``
       comes from the layout of commit a7ce236. The path tables in
       ``build/rev_f/paths`` were those of the first layout until
       ``make paths-f`` was run again for this review.
     - Low
     - make picture-f and make sram-clocks-f were run on the final layout,
       and the committed picture was replaced (commit b3ae492).
     - make picture-f, make check-f-sram-leads.
   * - V7
     - Section 14.3 of the physical design plan says ``clk_reg`` ends
       6.1 ps before ``clk_pix`` at SS. The finished layout's clock report
       gives 5.7 ps (263.4 against 269.1 ps), and +3.3 ps at FF, which the
       plan does not give.
     - Low
     - Corrected: clk_reg ends 5.7 ps before clk_pix at SS and 3.3 ps
       after it at FF.
     - make check-f-clocks.
   * - V8
     - At SS the largest SRAM leads are +54.7 ps (``g_luma[7]``) and
       +54.5 ps (``g_chroma[0]``) against the +60 ps bound, 5.3 ps from failing
       ``check-f-sram-leads``, while ``g_luma[6]`` leads by only +9.0 ps.
       The step's spread across the 14 SRAMs is 45.7 ps, more than the
       range that the plan's 20 ps target implies (F6).
     - Low
     - Measure the step's constants again from F's routed layout (open).
     - ``make sram-clocks-f`` and ``make check-f-sram-leads``.
   * - V9
     - F14 and F16 are still open. No path from an SRAM output is among
       the 3359 endpoints that ``make paths-f`` reads, and
       ``mcif_shift.sdc`` still calls its 842 and 1684 ps reset bounds the
       functional ones.
     - Low
     - As F14 and F16.
     - ``make paths-f`` with the SRAM outputs as start points, and
       sign-off ``constrained``.
   * - I1
     - The integration notes carry no revision F. Section 2 gives
       ``clk_pix`` at 1.188 GHz and ``clk_reg`` at 594 MHz, section 5 gives
       the budgets of revisions A and B alone, section 10 lists the folders
       ``mcif_a`` to ``mcif_e``, and section 12 still names revision E as
       the revision to integrate. A 4K144 chip that follows the notes
       constrains 841.75 ps with budgets of 421, 380 and 760 ps, where
       revision F needs 701.4 and 1402.8 ps with 351, 317 and 633 ps
       (interface specification), and it finds no arrivals or port slack of
       F.
     - High
     - Integration notes, section 13 (revision F: which chip integrates
       it, its clocks, budgets, reset bounds, chains, spares and
       arrivals), and sections 2 and 12 name the 4K144 and 4K120
       revisions.
     - Document change; make check-handoff-f for the figures.
   * - I2
     - The chip constraints set ``BUFx4_ASAP7_75t_R`` as the driving cell
       of every input, but the notes ask only for the kit's libraries of
       the corner. A session with the LVT libraries of the corner stops
       at line 545 of ``mcif_slow_chip.sdc`` (Error 453, cell not found),
       at SS and at FF.
     - Medium
     - Section 13 names the RVT buffer library that the constraints'
       driving cell needs.
     - Document change.
   * - I3
     - ``mcif_CORNER_chip.sdc`` keeps the block's global
       ``set_timing_derate`` (0.95 early, 1.05 late) and eight derates on
       the SRAM library cells, whose library a chip session does not have
       (Warning 353). A chip that reads the file applies the block's
       derates to its own cells, and the notes mention only the clock
       lines as lines to replace.
     - Low
     - Section 13 says that a chip takes the port delays and clock lines
       and keeps its own derates. The files themselves still carry the
       block's derates (open).
     - Document change.
   * - I4
     - ``manifest.txt`` says the views were gathered at commit b3ae492
       with local changes. The checksums of all 29 files match, every file
       is listed, and each equals its source under ``build/rev_f``, but
       the folder cannot be rebuilt from a commit. The three SPEF files are
       one file (same checksum), while the notes say each is the
       parasitics extracted for its corner.
     - Low
     - The released folder is gathered from a clean clone by the release
       run (run 22). The three SPEF files are the same because the
       platform has one set of extraction rules, which the notes do not
       yet say (open).
     - The manifest of the release run's folder.
   * - G1
     - The extra hold margin at the SRAMs was set as a hold uncertainty on
       the 14 SRAM clock pins. A pin's uncertainty replaces its clock's,
       so setup at those pins lost its 25 ps in every stage that read the
       constraints, and the finish stage wrote the pin values into the
       hand-off constraints.
     - High
     - The pin uncertainty is set in the hold session alone, with the
       clock's setup value beside the raised hold value
       (``flow/variant_g.tcl``). No other stage and no hand-off file
       carries it.
     - The hold session's log line; ``grep uncertainty`` of the finished
       layout's constraints, which list clocks only.
   * - G2
     - The hold session sees FF alone and the setup session SS alone, and
       nothing judged both corners after the last repair, so setup repair
       could shrink FF hold unseen.
     - High
     - ``make check-g-margins`` reads the finished layout's slack at both
       corners and both modes, and fails under 15 ps of setup at SS or
       3 ps of hold at any scene.
     - ``check-g-margins`` on revision G's layout, and its failing case on
       revision F's report with a bound of 20 ps.
   * - G3
     - The clock step took 40 ps for the SRAM's gate, the delay of
       revision F's BUFx8 leaf. ``ICGx4`` is weaker, and its output slew
       at SS reaches 80 to 115 ps on these wires.
     - High
     - The gate's delay and the wire's were measured on G's first layout
       (``scripts/sram_gate_delays.tcl``): 50 ps and 0.36 ps/um from the
       step's estimate to the finished arrival. Sign-off's clock slew check
       passed with ``ICGx4``. A trial with ``ICGx8DC`` and constants from
       the kit's tables placed three SRAM clocks up to 41 ps late and was
       withdrawn, so ``ICGx4`` stays, with 10 ps of extra hold margin at
       the SRAMs for its slow edge.
     - Run 24, section 2; sign-off ``clocks``.
   * - G4
     - The step aimed each SRAM at the clock's mean less 20 ps, while the
       new check bounds its lead over its earliest write register. On
       revision F the earliest register (``luma_wdata[7]``) is 23.6 ps
       early at FF, so F's own layout would miss the bound.
     - High
     - The step aims each SRAM 45 ps ahead (at SS) of the earliest register
       that writes its data or address, found from the tree stage's timing
       (``flow/sram_clocks.tcl``, reference ``earliest``).
     - ``make sram-clocks-g check-g-sram-leads``.
   * - G5
     - The bound of 2,500 hold cells had only F's RVT trial (2,478) as
       evidence, and the extra SRAM margin adds padding.
     - Medium
     - The first layout of the hold plan needed 1,932 cells, and the
       check bounds every layout.
     - ``make check-g-hold-cells``.
   * - G6
     - The area goal rests on the hold cells, and nothing checked area
       before sign-off.
     - Medium
     - ``scripts/check_cell_area.py`` sums the standard cells of the DEF,
       taps and fill aside. It reads revision F's layout at 8,607.9 um2,
       sign-off's figure, and fails it against 8,500.
     - ``make check-g-area``.
   * - G7
     - The port-skew check's 27.0 ps left 0.4 ps beyond the largest offset
       seen (7.7 ps on revision F), and sign-off's mean differs from the
       report's.
     - Medium
     - The bound is 25.0 ps, 10 ps under sign-off's limit.
     - ``make check-g-clocks``.
   * - G8
     - The plan gave sign-off's setup offset as about 6 ps under the
       layout tool. Revision F's final layout read 3.4 ps better at
       sign-off, and only one trial read 4.8 ps worse. The SRAM hold
       offset was 2.9 ps, not 1.9 ps.
     - Medium
     - Section 15.5 now gives the offsets measured on revision F and on
       G's first layout (13.3 ps worse on a path of long wires), and sets
       the setup margin from the latter.
     - Run 24, section 1.
   * - G9
     - Nothing tested the gate in scan shift. The mutant that ties the
       gate's test enable low survived every run, and the chip enable
       alone keeps the array unwritten in shift.
     - Low
     - A wrapper testbench of revision G (``tb/sram_wrapper_tb.sv``)
       shifts with the chip and write enables driven high and checks that
       the macro clock pulses and no word changes. The gate stays open in
       shift, as every gate of the block is.
     - ``make bench-g-wrapper``; ``mutants-g``.
   * - G10
     - Section 15.1 claimed the equivalence check proves the gate as an
       enable against revision F, but both netlists compared hold the
       gate. The macro model also no longer drives ``rd_out`` to X on
       idle cycles, so a stale read would pass unseen.
     - Low
     - The text now says what equivalence proves. The gate check of G's
       testbench requires a macro read edge in the cycle before each load
       of a hold register.
     - ``tb/sram_gate_check.sv``; the mutant that delays a hold register's
       enable.
   * - G11
     - The enable budget of section 15.2 took the gate a gate delay and a
       lead before the registers, and 35 ps of setup. The gate hangs on
       an upper tree buffer, about 108 ps early, and its setup at SS is
       44 to 60 ps.
     - Low
     - Section 15.2 corrected. The budget is still about 450 ps, and the
       enable's hold is met by the same early clock.
     - Document change; sign-off ``slack`` (clock-gating checks).
   * - G12
     - Section 15.7 said a bound under 26.8 ps needs a tree twice as
       tight. Revision F's 40.4 ps is 1.5 times the bound, and the hold
       bound mixes padding of every kind.
     - Low
     - Section 15.7 corrected, and the hold cells are reported by class,
       ``clk_pix`` to ``clk_pix`` among them.
     - ``make check-g-hold-cells``.
   * - P1
     - The ``clk_pix`` flops' arrival spreads 73.7 ps at SS on the released
       layout (73.9 ps on layout 24c) against the 60 ps bound kept from
       revision F, so ``make check-g-clocks`` fails. The late end is the
       gated word registers of a line-store row and a few frame-controller
       flops, up to 55 ps after the mean.
     - High
     - Open. A trial that sized up the leaves of late gated branches after
       routing (layout 24d) broke the port registers' skew and was
       withdrawn. Setup at SS is met at sign-off, so the spread costs no
       slack there, and the check stays a listed miss.
     - ``make check-g-clocks`` (fails).
   * - P2
     - Sign-off read the released layout's setup 17.1 ps under the layout
       tool (+5.6 against +22.7 ps), on a line-store hold register to a
       row's word register, and ``check-g-margins`` accepted setup down to
       15 ps.
     - High
     - The check's setup bound is 18 ps. The repair margin of 20 ps leaves
       +5.6 ps at sign-off, and no check bounds the gap itself (open).
     - ``make check-g-margins``; sign-off ``slack``.
   * - P3
     - Nothing checked the project's bound of +5 ps of FF hold at the
       SRAMs' data and address pins; layout 24c read +2.5 ps at
       ``g_luma[7]``.
     - High
     - ``scripts/check_sram_hold.py`` reads sign-off's FF timing facts and
       fails under +5 ps at the data and address pins of any SRAM
       (``make check-g-sram-hold``). It fails on layout 24c's run.
     - ``check-g-sram-hold``; ``tests/test_checks.py``.
   * - P4
     - Revision G had no hand-off folder, hand-off check or integrator
       trial when the release was prepared.
     - High
     - G's folder is written and passes every hand-off check (run 24,
       section 6). The integrator trial at SS and FF on it is open.
     - ``make check-handoff-g``; run 24, section 6.
   * - P5
     - Two sign-off runs of revision G read a build folder that a layout
       was rebuilding at the time, and gave errors in ``size``, ``equiv``
       and ``gatesim``; one of them wrote its figures to the record.
     - Medium
     - The record row comes from a clean run of the released layout alone
       (run 24, section 2), and the stray rows were taken back.
     - Run 24e's sign-off run.
   * - P6
     - The run record called 24d not signed off and left out the first
       sign-off run of 24e.
     - Medium
     - Run 24 now gives both runs and their failures.
     - Document change.
   * - P7
     - The SRAM clock step aims 45 ps ahead of the earliest write register
       at SS, and the released layout reaches +8.4 to +26.8 ps at SS and
       -8.9 to +15.5 ps at FF, so six SRAMs are clocked after their
       earliest write register at FF.
     - Medium
     - Open. The check's -10 ps bound passes, the write data and address
       carry 376 delay cells, and the constants' drift between the tree
       stage and the routed layout is recorded in run 24.
     - ``make check-g-sram-leads``.
   * - P8
     - The move to RVT ended under its 30 ps floor (it started at
       +24.3 ps) and the hold stage took SS setup to +6.3 ps before the
       SS stage.
     - Low
     - Section 15.5 says that the SS stage's 20 ps is the bound that holds.
     - Document change.
   * - P9
     - The README set the measured 0.810 edges per pixel against the
       full-rate estimate of 0.820 rather than the plan's 0.810 for the
       bench workload, and its tables left out latency, SRAM leads and the
       leaf spread.
     - Low
     - README corrected.
     - Document change.
   * - P10
     - The record's hold-cell column of the released layout was empty.
     - Low
     - Filled from ``make check-g-hold-cells``.
     - Document change.
