Hamal-MXU design review
=======================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Findings R1 to R9 come
from the first review and R10 to R13 from a second review of the revised
plan. R14 to R24 come from a review of the change to the top's clock plan
(the SRAMs clocked ahead of their launching registers, and the scan chains
ordered by clock net), made on its first layout before the plan was revised.
E1 to E5 come from the review of the plan for release 1.1, the checker
self-test made as an ECO, and F1 to F6 from a review of that change's RTL,
specification and ECO method before the ECO's layout was run. G1 to G5 come
from the review of the plan for release 1.2, the top laid out again, and H1
to H7 from a review of its clock budget, spare cells, pin copy and flow
changes, made on its first full layout (run 39) before the release run.
V1 to V3 come from the review of the plan for release 1.3, the version
register made in metal alone, and W1 to W4 from a review of its difference,
mapping, held nets and frozen table on the stage's first routed result,
before that result was taken. S1 to S3 come from the review of the plan for
the 1.2 GHz grade, and P1 to P10 from a review of the grade's constraints,
budget table, limits and level settings, made after the grade's first tile
layout and before the first layout of its top. L1 to L5 come from the review
of the plan for release 1.3.1 at 1.2 GHz, the tile's power recovery, and N1
to N10 from a review of the breakdown, the budget, the flow changes and the
first recovered tile, made before the top was signed off on it. T1 and T2
are the two handshake faults that the testbench of release 1.3.1 at 1.2 GHz
left unseen, T3 the load port's fault at the start of a core reset that every
bench up to the area recovery left unseen, and T4 a fault of the bench's
status model that the load port's repair brought out. U1 to U15 come from the review of the plan for the
testbench revision and of the specification's new section on the status
transfer, made before the revised bench was signed off. K1 to K5 come from the
review of the plan for release 1.3.2 at 1.2 GHz, ``PENDING`` within the
status transfer made in metal alone, and J1 to J6 from a review of its patch,
its change description and the first mapping, made before the first edit of
the routed top, and of the first routed result. M1 to M4 come from the review
of the plan for the wide-memory derivative of release 1.3.2 at 1.2 GHz, the
weight buffer in two ``fakeram7_256x256``, and Y1 to Y6 from a review of its
sources, flow and floorplan, made before its first layout (Y1, Y2), on its
first layout and sign-off run (Y3 to Y5, run 60) and on the attempt of run 61
(Y6). Q1 to Q5 come from the review of the plan for the area recovery in the
derivative's top, and X1 to X4 from the measure of run 62 and the levers' own
runs (runs 64 to 68).
The plan has been changed as the fix column says, and each finding is covered
by a testbench run or a flow run, or stays open where the fix column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stall lost an SRAM word and the check missed it. With the address
       register at step 10, the SRAM output at word 9 and the read register
       at word 8, one frozen edge let the SRAM's output register take word
       10, and the tiles saw steps 8, 10, 10, 11. The weight sums slipped
       alike, so the checksum agreed with the wrong result. An activation
       SRAM frozen after a read presented X.
     - serious
     - While the stall register is high, each SRAM takes its address and chip
       enable from a copy of the previous cycle's values and reads its word
       again. Weights and weight sums have separate address counters.
     - testbench run ``stall`` (``out_ready`` low for 1, 2, 3 and 7 cycles
       at each beat of a group, K = 32 and 72), and an assertion in each
       SRAM wrapper that a repeated read keeps its word
   * - R2
     - The predicted checksum was overwritten before its group was compared.
       At P = 4 and K = 32 group g is compared about 41 cycles after its
       shadow copy, but the single predictor register took group g + 1's
       sums at 32. All groups but the last faulted. K = 40, and P = 3 at
       K = 32, failed too.
     - serious
     - A two-entry queue of predicted sums with the group number, released
       after the group's last compare. 8P + 11 cycles stay below 2K for
       all K.
     - testbench run ``fault`` (fault-free passes at K = 32 and 40 with at
       least four groups, ``fault`` low and count 0; a wrong weight-sum word
       in one group, one pulse 6 cycles after its last output and the right
       group logged)
   * - R3
     - The kit's SRAM models OR a write into the old word. A second weight
       load of 0x30 over 0x0F read 0x3F, and in four-state simulation each
       zero bit of the first load read X.
     - serious
     - The project's own model of each macro (overwrite on a write, X on the
       read port with the chip enable low) is named for all simulations.
     - testbench run ``normal`` (new weights in every pass over the same
       addresses, each beat compared with the model)
   * - R4
     - The link's valid flop gated its own clock. After one beat and idle,
       stage 1's valid stayed 1 and stage 2 took the beat again in each
       cycle. A synchronous reset with the clock gated off left the valid X.
     - serious
     - Both valid flops are clocked in each cycle and have a reset. Only the data
       flops are gated, by the valid of the stage before.
     - testbench run ``link`` (isolated, back-to-back and gapped beats, one
       output beat for each input beat two cycles later, fabric resets in
       traffic), also from X in the four-state simulator
   * - R5
     - Each reset reached only its own domain. A start written during a core
       reset got OKAY. A core reset during a pass left the fabric-side
       request high, and the pass restarted without a new start. A fabric
       reset alone turned a two-phase toggle from 1 to 0, which the core
       took as a new start.
     - serious
     - Each reset is also synchronized into the other domain and clears both
       halves of each handshake. Core-side registers answer ERROR during a
       core reset. Minimum lengths are given in cycles of both clocks.
     - testbench run ``resets`` (each reset alone and both together at their
       minimum lengths, swept across the start and status handshakes and in
       mid-pass, and a load and an AHB-Lite access in the first cycle after
       each)
   * - R6
     - Loads met a pass at its ends. ``ld_ready`` rose after the last step,
       and new scales reached the tiles while about 30 outputs of the last
       group were still being requantized. A beat accepted in the cycle
       before a start still held the single-port SRAM when word 0 was read.
     - serious
     - A pass is busy until its last beat is taken and checked. Weights,
       weight sums, scales and biases are written only while no pass is
       busy, and a beat completes its write before the next pass reads.
     - testbench run ``loads`` (the next pass's loads offered from the cycle
       after the last step with ``out_ready`` low for 200 cycles in the last
       drain, and ``ld_valid`` held across a start at 15 clock phases)
   * - R7
     - Activation loads only between passes capped a layer at 89%. For a 1x1
       layer with C = 256 the buffer holds 2,048 cycles of work and takes
       256 cycles to refill, so the layer ran at 256 × 2,048 / 2,304 = 227.6
       MACs per cycle.
     - serious
     - Activation loads are also accepted during a pass, in cycles without a
       feeder read and with the stall register low.
     - testbench run ``workload`` (1x1, C = 256, four passes of new
       activations with the same weights: 250.8 MACs per cycle over all
       passes)
   * - R8
     - The spine's centre was short of horizontal tracks. A 25 µm spine gives
       about 680 usable M4 and M6 tracks, and the link (289), eight
       converging drain buses (194 on one side), the broadcast and control
       needed about 530 before straps, via landings and the checker's own
       wiring.
     - serious (estimate)
     - The spine is 35 µm wide (about 950 usable tracks), and the checker's
       first adder level sits at each column, so four column sums converge
       instead of eight drain buses.
     - global routing of the top with the tiles' abstracts: no overflow on
       the real tracks, 15 gcell edges into the router's reserve, cleared
       by detailed routing (run 14)
   * - R9
     - The budget from the stall register to the tiles' clock-gate enables
       was stated as 780 ps. After clock-to-output, the clock gate's setup
       (57 ps at the slow corner) and derate it is about 690 ps.
     - minor
     - The budget was corrected, and it now also allows for the clock gates'
       earlier clock.
     - flat timing of both levels (``make flat-timing``): the stall paths
       meet setup by 129 ps at SS and hold by 136 ps at FF (run 14)
   * - R10
     - ``fault`` could pulse in mid-group, at the first mismatching pixel.
       No pulse then followed the group's last beat, and the sink committed
       the bad group.
     - serious
     - One pulse per faulted group, at a fixed latency after the group's
       last value at the drain port, delayed only by stalled cycles.
     - testbench run ``fault`` (a wrong weight sum hitting one pixel, a
       wrong bias sum hitting all, and a fault under back-pressure), and the
       testbench's monitor in all runs, which rejects a pulse at any other
       cycle
   * - R11
     - A running pass had no stable copy of its configuration. An AHB-Lite
       write to ``CFG_SHIFT``, or a fabric reset, during a pass changed the
       later groups of that pass.
     - serious
     - The configuration is copied into core-domain registers at the
       accepted start. AHB-Lite writes and a fabric reset cannot change it
       during the pass.
     - testbench runs ``normal`` (configuration writes during a pass and
       while a start is pending) and ``resets`` (a fabric reset in
       mid-pass), each beat compared with the configuration at the
       ``START`` write
   * - R12
     - The top's IR-drop analysis had no current for the eight tiles, so it
       reported the drop of the SRAMs and the top's own cells only.
     - serious
     - Each tile's power under the sustained workload (7.65 mW from the
       tile's own sign-off power run) is given to the top as macro power,
       drawn at its M6 pins. The floorplan check fails if a placed macro has
       no power in the sign-off configuration.
     - the top's static drop check with the tiles' power (1.44% on VDD and
       1.38% on VSS, run 14), and the floorplan check, seen to fail on a
       configuration without the tiles' power
   * - R13
     - An AHB-Lite write during the fabric reset's synchronizer delay was
       lost with an OKAY response.
     - serious
     - The address phase is sampled in flops that the fabric reset does not
       clear, and each selected access during that reset gets a two-cycle
       ERROR.
     - testbench run ``resets`` (an access in each fabric cycle from the
       reset's fall to four cycles after its rise)
   * - R14
     - With each SRAM 45 ps ahead of its earliest launching register, the
       core clock's spread across the hierarchy was 112.5 ps at SS: from
       ``u_wbuf_3.u_macro/clk`` at 333.8 ps to a register at 446.3 ps. The
       registers alone spanned 54 ps.
     - serious
     - The lead counts from the median launching register (40 ps at SS),
       and no SRAM is aimed earlier than the latest register less 80 ps.
     - flat timing of both levels at SS and FF (``make flat-timing``),
       which counts the SRAMs' clock pins in the spread
   * - R15
     - The clock tree step accepted any miss of its target, from −26 to
       +42 ps, and moved tap buffers up to 19 µm in legalization after it
       had chosen them, without measuring again. One SRAM ended up clocked
       after its earliest launching register.
     - moderate
     - Chains may take up to two more buffers, which fills the steps between
       the tree's levels. The step measures every SRAM again after
       legalization and stops where one lies more than 90 ps before the
       latest register. A late SRAM only costs delay cells, which hold repair
       adds, so a late miss is logged and not an error.
     - the clock tree step's log of each layout, and flat timing
   * - R16
     - The plan scaled the lead from the slow to the fast corner by the
       tree's delay ratio of 1.7. The lead is a difference of two arrivals,
       and the measured ratios were 2.0 to 3.1, so 45 ps at SS gave about
       19 ps at FF, not 26. The derivation also paired the earliest launcher
       with the shortest path, which start at different registers.
     - moderate
     - The plan derives the lead from the skew budget as a sum, states the
       measured ratio, and says that hold is met by the lead with the path
       delay and a few delay cells.
     - flat timing (SRAM input hold at FF) and the hold cells counted in
       the run record of the change
   * - R17
     - The new SRAM section of the flat timing timed the weight SRAMs' reads
       a second time, so the weight section's bad input failed two sections,
       and the section had no bad input of its own.
     - moderate
     - The SRAM section reads only the activation and weight-sum SRAMs. A new
       bad input holds the SRAM inputs to a 300 ps minimum delay and must
       fail the SRAM section's hold alone.
     - ``make test-flat-timing``
   * - R18
     - The chain reorder moved the first buffer towards ``scan_out`` to the
       new last flop without checking that it fed only the scan path. On a
       copy of the placed tile with such a buffer, a functional pin changed
       its driver without a message.
     - moderate
     - The reorder stops where a buffer or inverter on the way to
       ``scan_out`` drives any other load. Sign-off's equivalence check
       proves the final netlists, after the reorder, equal to the RTL.
     - the equivalence check of each level's sign-off
   * - R19
     - The SRAMs' 10% derate reaches their clock-to-output but not their
       setup and hold checks, which their typical view gives as 50 ps at
       every corner.
     - minor
     - None in the constraints: sign-off asks the derate of the instances'
       delays, which they carry. The plan says that the SRAM input margins
       carry no allowance for the missing corner views, and the SRAM
       figures are marked as estimates.
     - open, listed in the README
   * - R20
     - The plan put each weight read register beside its SRAM. The placer
       puts many in the spine, behind up to eight repeaters, and the longest
       SRAM input path starts at the load buffer's read pointer, not at the
       stall register.
     - minor
     - The plan's budget table and floorplan text follow the layout. No
       region holds the read registers in the band, since every stage of the
       weight path meets timing with margin.
     - flat timing's weight section
   * - R21
     - Reordered chains end where the walk ends, 125 to 307 µm from their
       ``scan_out`` ports, against 31 to 162 µm before.
     - minor
     - None yet: the shift at 100 MHz has over 300 ps of setup slack, and
       the longer tails cost no hold cells. Listed as open.
     - open, listed in the README
   * - R22
     - The reorder kept a synchronizer's first stage from the end of a chain
       by swapping the last two flops only, and two first stages of the
       fabric clock stand next to each other on one leaf net.
     - minor
     - The last flop that is no first stage moves to the end.
     - the scan trace of both levels (``make scan-shift``), which stops on a
       chain that ends on a first stage
   * - R23
     - The spread counted the SRAMs' clock pins twice, since the timer's
       registers already hold them.
     - minor
     - They are counted once, and the check fails unless all nine are among
       the registers' clock pins.
     - flat timing
   * - R24
     - The new settings of the clock tree step were no prerequisites of it,
       so a changed lead left an existing tree standing.
     - minor
     - Each level's layout settings are kept in a file that is rewritten
       only when one of them changes, and each level's floorplan depends on
       it.
     - the Makefile
   * - E1
     - One fixed inverted bit cannot find a stuck compare bit. With compare
       bit 5 stuck at equal, a self-test that inverts another bit faults and
       the checker is taken as working, and a later real error of 32 differs
       in bit 5 alone and is missed. One fixed bit covers 1 of 48 compare
       bits.
     - serious
     - ``INJECT_BIT`` (6 bits) selects the inverted bit, so a walk over 48
       passes tests every compare bit. The ECO's cell goal is 400.
     - ``inject`` run, walk of ``INJECT_BIT`` over 0 to 47 and one value
       above, every pass logged with all P pixels
   * - E2
     - A start queued behind the self-test pass clears its outcome. With one
       group, ``FAULTED`` and ``FAULT_COUNT`` are set, the queued start is
       accepted two cycles after the pass ends and clears both, and the
       fabric's status copy shows ``FAULTED`` only about one time in five.
     - serious
     - The specification says that software reads the outcome before the
       next ``START``.
     - ``inject`` run, five orders of a start queued behind a pass, the
       outcome read while it waits and after its acceptance
   * - E3
     - A real error in the first group can cancel the injected bit. A
       difference of 2^b in pixel 0 of group 0, with b the inverted bit,
       leaves the pixel equal, and the outcome looks like a broken checker.
     - serious
     - The first group of a self-test pass is stated as not checked for real
       faults. Later groups are checked as usual.
     - ``inject`` run, a real mismatch planted in group 1 to 3 of a
       self-test pass, with and without back-pressure
   * - E4
     - ``cells_moved`` 0 conflicts with resizing. A gate upsized by repair
       no longer fits at its origin among locked neighbours, the legalizer
       shifts it one site, and the frozen check counts a moved cell.
     - serious
     - Repair may size and buffer only the new logic. Every released cell
       and every net that the patch leaves as it was is held, and a released
       cell that repair shifts goes back to its place before the new cells
       are legalized.
     - the ECO's sign-off: frozen check, ``cells_moved`` 0 and
       ``cells_resized`` 0
   * - E5
     - A reset test fixed at one point contradicts the specified reset
       timing. ``fab_rst_n`` falling one core cycle before the acceptance
       edge still lets the start be accepted with its injection, so a test
       that a reset between the write and the accepted start leaves no
       injection fails a correct design.
     - serious
     - Each reset's edge is swept over every cycle of the start transfer.
       Each ``START`` is accepted once with its own fields or discarded, and
       no later start inherits them.
     - ``inject`` run, both reset sweeps of 48 core cycles, each followed by
       a plain start that must not fault
   * - F1
     - The crossing entry of the start snapshot did not list the new
       snapshot flops, so the 7 new crossings from the fabric to the core
       clock had no scheme and the crossing check would fail.
     - minor
     - The ECO's sign-off configuration lists them as qualified, with their
       reason.
     - the ECO's sign-off, crossing check
   * - F2
     - The plan timed only the XOR inside the spine. The copied
       ``INJECT_BIT`` and ``INJECT`` flops sit by the host in the SRAM band,
       up to about 307 µm from the decoder's loads at the expected-sum
       register, and an unbuffered wire of that length breaks the slew limit
       and leaves the setup slack between about -110 and +220 ps.
     - minor
     - The ECO repairs the new nets for slew, load and setup, with every
       released cell and net held. The copies stand beside the released
       configuration copies by the host, on their clock gate's leaf nets, and
       133 buffers carry the fields to the spine. In run 26 the top's worst
       setup, +31.4 ps at SS, lies on the pixel select's path into the
       expected-sum register, not on these nets.
     - the ECO's sign-off, slack and electrical checks, and the flat timing
       of the ECO at SS
   * - F3
     - The new snapshot flops take ``ahb_hwdata`` straight from the input
       buffer, without the 41 ps of write select that the configuration
       registers have, which leaves about -15 to -22 ps of hold at FF on 7
       endpoints.
     - minor
     - Delay cells go in front of every endpoint of the patch that misses
       hold by the margin plus 10 ps for routing.
     - the ECO's sign-off, slack check at FF
   * - F4
     - The specification said that a compare bit stuck at equal in one pixel
       shows as P - 1 pixels, but the pixels of a group go through one
       48-bit compare in turn. Such a fault gives no pulse and
       ``FAULT_COUNT`` = 0 in the pass of that bit.
     - minor
     - The specification says so.
     - ``inject`` run, which fails on any bit of the walk that does not
       fault
   * - F5
     - The plan compared every register on random values of every input
       port, ``scan_en`` included. The routed flops are scan flops and the
       resynthesized ones are not, so every flop would compare as changed,
       and a rare value such as a decoder output would match a routed net
       that is always 0.
     - minor
     - The compare takes the functional inputs alone (data, enables, macro
       inputs, output ports), and a net matches only where its value is
       informative in the lanes. The equivalence check proves the result.
     - the patch's report (48 inputs changed, 15 registers new, none
       removed) and the ECO's sign-off, equivalence check
   * - F6
     - The new flops are new sinks of the released clock tree, and a patch
       cut at the pixel select's output instead of the old input would leave
       the 49 buffers in front of the expected-sum register without a load,
       so they would be removed and counted by the frozen check.
     - minor
     - The 15 flops are listed as exceptions with their reason, and the XOR
       goes on each register's old input net, so no released cell is
       removed.
     - the ECO's sign-off, frozen check with ``cells_removed`` 0
   * - G1
     - Re-clocking the load port's entry registers moves the SRAMs. The 540
       entry registers launch into all nine SRAMs and set their lead; at
       91.45 ps of spread, moving them 23 ps earlier takes the spread to
       about 114 ps or cuts the SRAMs' lead from 40 to about 17 ps.
     - serious
     - One budget in the plan (section "Clock budget") for the port
       registers' arrival, the SRAMs' lead and the spread together. The
       entry registers stay at the tree's balance, and the hold cell target
       is reached by hold repair that pads only the ends under its margin.
     - flat timing at SS and FF on sign-off's extraction, with the spread
       held to 91.6 ps (``flat_timing_spread_target`` fails as it must);
       hold cells counted by what they serve, SRAM inputs apart
       (``runs/top_respin.rst``)
   * - G2
     - A second register stage on the self-test fields beside the checker
       would load at N + 1 while the test flag samples ``INJECT`` at N + 1,
       so after a core reset a self-test pass would not fault and the next
       plain pass would.
     - serious
     - No stage is added: the fields keep their one copy at acceptance,
       which placement now puts by its loads.
     - the locked ``inject`` run on the folded RTL and on the netlists of
       both levels (sign-off's ``bench`` and ``gatesim``)
   * - G3
     - Folding the patch breaks the landing: ``make eco-source`` would apply
       it a second time, and the lock fails until the folded testbench
       lands.
     - serious
     - The fold lands in one commit with the removal of the patch, its
       targets, its sign-off configuration and its landing checks. The ECO
       rules stay and take a later change's patch as ``ECO_PATCH``.
     - ``make test`` on that commit (3fc4e60), lock included: 9 passed,
       0 failed
   * - G4
     - The frozen abstract check had no start that make could build.
     - serious
     - ``make release-1.1`` builds release 1.1 from its commit in a worktree
       under the build folder, and checks that the worktree holds that
       commit unchanged; the top takes its pins from that layout.
     - ``signoff run signoff/mxu.toml --only frozen``, and the frozen check
       of the release run on a fresh full clone
   * - G5
     - The cell targets had no count of release 1.1.
     - moderate
     - ``flow/count_cells.tcl`` (``make count-cells``) counts both
       releases' tops by origin, with the top's own power by group.
     - ``runs/cells_release_1.1.rst`` and ``runs/cells_release_1.2.rst``;
       the count stops on an unknown cell, a netlist that is not the
       layout's, or power groups that do not add up, each seen on a bad
       input
   * - H1
     - Hold at FF failed sign-off on two scan inputs (−1.8 and −0.1 ps),
       on a chain's step from the column registers' gated tree to the read
       registers'. Both had 17 and 20 ps at global routing, over the 12 ps
       margin, and the flow's own extraction still gave them 16 and 17 ps;
       sign-off's extraction reads the capture clock 19 ps later.
     - serious
     - A last hold repair reads sign-off's own extraction of the routed top
       and pads the ends under 4 ps, routing only the nets that it splits.
       The flat timing reads sign-off's extraction of both levels.
     - sign-off of the release run: hold +9.3 ps at FF
   * - H2
     - The scan reorder's new tail search let an outer buffer's own input
       win over the fork found below it, so with one lone buffer ahead of a
       buffer that also feeds the flop's logic, the logic would move to the
       chain's new last flop.
     - serious
     - The search keeps the fork's answer, the port's own buffer must drive
       the port alone, and the reorder stops where a flop's logic loads
       change.
     - ``make test-scan-reorder``: the case passes, and copies with the old
       search and without the check fail as they must
   * - H3
     - Nothing held the spread to 91.6 ps, and the tree step's 90 ps bound
       uses the latest register before legalization; on sign-off's
       extraction the spread is 72.3 ps, not the flow's 65.2 ps.
     - moderate
     - The flat timing reads sign-off's extraction and fails above the
       release's target of 91.6 ps as well as the limit of 100 ps.
     - ``make flat-timing``, ``flat_timing_spread_target`` fails as it
       must
   * - H4
     - The tree step's legalization moves the SRAMs' clock arrival after the
       tap is chosen, so the lead at SS lies between 19 and 47 ps, not
       40 ps.
     - minor
     - Not changed: the SRAMs' input hold is met with one delay cell, and
       the run record gives the lead as built.
     - flat timing, SRAM hold at FF
   * - H5
     - The spare cells' list gave their places before legalization, and the
       place search did not skip places that an earlier cluster took.
     - minor
     - ``make count-cells`` lists each spare's place in the final layout, and
       the search skips places already taken.
     - ``runs/cells_release_1.2.rst``
   * - H6
     - The pin copy would leave a port that the DEF lacks without a pin, and
       keep one shape of a pin of several; the start build reused a worktree
       at any commit.
     - minor
     - The floorplan stops on a pin of several shapes or a count that
       differs from the signal ports, and the start build checks the
       worktree's commit.
     - the frozen check of the release run
   * - H7
     - The top's chains change length and polarity, so the SoC's test
       patterns change, although the slot does not.
     - minor
     - The integration notes give the new chains and say so.
     - ``make scan-shift`` on the release run
   * - V1
     - The difference finder of release 1.1 compares the netlists on 8,192
       random lanes and drops nets seen in fewer than 16; a word read of
       ``0x014`` occurs in about one pattern in two million, so it would
       write an empty patch, and its stage adds and removes cells.
     - serious
     - The registers that differ come from a proof of release 1.2's
       synthesized netlist against the changed sources, the read term from
       the change itself, and half of every lane set that the mapping
       simulates reads ``VERSION``. The stage stops on an empty difference
       and on any added, removed, moved or resized cell, and the edited
       netlist is proved before it is routed.
     - ``make test-version`` (empty difference, a cell added, removed, moved
       and resized, each seen to stop); the edit's equivalence proof;
       sign-off's equivalence of ``mxu_version``; the patched testbench on
       the ECO's netlist
   * - V2
     - One tied spare for every version bit needs 16 sources and 16 merges,
       beyond the host cluster's 52 gates of the right kinds and near 90
       changed nets.
     - serious
     - Only the minor number's four low bits get a merge gate, an XOR2 whose
       other input is the read or a tie-low net; the major number is fixed.
       The cells are counted by kind against the cluster, with at least half
       of each kind kept, and the nets against the bound of 100.
     - the mapping's record (1 INV, 5 NAND2, 5 NOR2, 4 XOR2, 1 AO22, 39
       nets); ``keep_share`` fails as it must; sign-off's frozen goals
   * - V3
     - The spares' inputs sit on held tie nets, and the database refuses to
       connect or disconnect a pin on a held net, so lifting the hold on the
       spares alone stops the first edit; the AHB port nets are held too.
     - serious
     - The hold is lifted for the edit alone on the spares used and on the
       tie nets that lose or gain a pin, and set back; AHB inputs come from
       the port buffers' outputs. The routed layout, read back from DEF,
       takes every hold of release 1.2 again.
     - the edit's log (16 spares and 6 tie nets lifted and set back; the
       removed-cell case stops on a held tie net first); 1,361 holds read
       back; sign-off's port-buffer check on ``mxu_version``
   * - W1
     - The held wires were copied into special wiring without their 43,097
       patches, so the router's zero violations did not hold; reading the
       result back, the router mended markers that moved 9 nets not counted
       among the 39.
     - moderate
     - The patches are copied from the DEF. The router checks no corner or
       end-of-line spacing against special wiring, so its last pass mends the
       few markers left, as a step of its own that stops on any marker left,
       and the comparison with release 1.2 lists every net that changed.
     - the read-back's log; ``runs/eco_version.rst`` (42 nets, 3 of them
       neighbours with one added patch each); sign-off's ``nets_rerouted``
       goal
   * - W2
     - M5 and V4 change only because three nets that gain one load each lose
       their whole old wire, which reached M5.
     - moderate
     - Open. Kept old wiring with the new branch routed beside it stopped the
       router (no path on M2 and M3 through the kept wire); the record gives
       the masks as built.
     - ``runs/eco_version.rst``, sign-off's frozen ``layers``
   * - W3
     - A later change that sets a minor bit to 0 connects an XOR input to a
       tie net, which gains a pin and stayed held.
     - minor
     - Tie nets that gain a pin are lifted for the edit as well. The
       integration notes name the four XOR2 cells, the read net and the tie
       nets.
     - the mapping's record lists the tie nets that lose or gain a pin
   * - W4
     - The testbench of release 1.2 lists ``0x014`` as unmapped and fails on
       the changed sources; the interface specification had no ``VERSION``
       row.
     - minor
     - The patch takes ``0x014`` out of the unmapped addresses (``0x03C``,
       ``0x054`` and ``0x414`` join them) and checks ``VERSION``; the
       specification gives the register.
     - the patched testbench on the changed sources and the ECO's netlist;
       its checks seen to fail on the sources without ``VERSION`` and with a
       wrong value
   * - S1
     - Port budgets scaled with the period are easier than the
       specification's: 45%, 40.05% and 34.99% of 833.33 ps give ``ld_``,
       ``out_`` and ``fault`` 375.0, 333.8 and 291.6 ps against 400, 356 and
       311 ps, and ``out_ready`` would arrive 22 ps later than the block was
       closed for.
     - serious
     - The grade's limits and the top's constraints keep the port budgets in
       picoseconds; only the figures that follow the core period are taken
       from it.
     - sign-off's timing of ``mxu_1200`` against the locked budgets; the
       flat timing's stall section
   * - S2
     - At 833.33 ps the fabric clock is two core periods, so the bench's
       crossing runs walk through almost no phases and lose their cover of
       the start and status handshakes while still passing.
     - serious
     - The project's test also runs the locked bench on the grade's RTL and
       netlist at 888.89 ps (15/8) and 784.31 ps (17/8).
     - ``make crossing-ratios`` (32 runs on the sources and netlists, all
       pass) and ``make test-crossing-ratios`` (three handshake mutants in
       the sources and in the netlist, each failing at the ratios named; the
       slowed status crossing passes at 833.33 ps and fails at both), in
       ``make test`` and the release run
   * - S3
     - Sized from the grade's synthesis at 58%, the tile would grow to about
       46.9 x 91.6 µm, miss its die area and widen the top by about 4 µm.
     - serious
     - The tile takes the 1.125 GHz grade's outline as a fixed input; its
       cell area stays within 5% of release 1.0's.
     - sign-off's die-area and cell-area goals of ``mxu_tile_1200``;
       ``floorplan_wide_tile`` fails as it must
   * - P1
     - Four places still named the 1.125 GHz top's configuration, which main
       no longer has: the extraction before the top's last hold repair, the
       floorplan check's macro powers, the cell count and the drop maps, so
       ``make top-final`` and the landing's floorplan check would stop.
     - serious
     - Each names ``mxu_1200`` and its limits.
     - ``make test`` on a clean clone; ``make signoff``
   * - P2
     - No target ran the bench at the ratios of S2, and no handshake mutant
       had to fail.
     - serious
     - As S2.
     - as S2
   * - P3
     - The stall budget was given as 485 and 583 ps; by the plan's own method
       it is about 500 ps. The top's part measured 247 ps in release 1.3,
       over its 167 ps share (tile 4's replica stands about 167 µm from its
       pin).
     - minor
     - One derived figure, and the stall path judged whole by the flat
       timing.
     - the flat timing's stall section at SS and FF
   * - P4
     - 627 and 604 ps in the table should be 630 and 607 ps, and "every top
       path loses 55.6 ps" does not hold for fabric, scan or tile-port
       paths.
     - minor
     - Figures and sentence corrected.
     - sign-off's timing of ``mxu_1200``
   * - P5
     - The tile's pins were placed again: 212 of 220 moved, by 12.2 µm on
       average, in an order as good as random.
     - minor
     - The tile's floorplan reads every signal pin from release 1.0's tile
       (built in the release 1.1 worktree), and sign-off's frozen check
       compares ports, pins, pin order and outline with it.
     - sign-off's frozen check of ``mxu_tile_1200``
   * - P6
     - The tiles' 20% share follows the period, but what it pays for does
       not: the outside margin falls from 28 to 16.7 ps; the tile port
       budgets still gave 888.89 ps figures.
     - minor
     - The share stays at 20% and the margin is stated; the budgets are
       given at 833.33 ps.
     - sign-off's timing of ``mxu_tile_1200``; the flat timing
   * - P7
     - The top's repair aimed at release 1.2's 70 ps, which the load port
       cannot reach at 833.33 ps (about +47 ps at best), so repair would add
       buffers and power for nothing.
     - note
     - The aim is 25 ps, with its reason in the settings.
     - the top's cells by origin in the run record
   * - P8
     - "Utilization at most about 61%" contradicts the area goal, which
       allows 64.1%.
     - note
     - Stated as the area goal allows.
     - sign-off's cell-area goal
   * - P9
     - The top's drop aim of 1.3% was not derived again; about 1.32% is
       expected.
     - note
     - Derived again; the locked 1.5% stands.
     - sign-off's drop of ``mxu_1200``
   * - P10
     - Loose ends: the reset minimum, the clock and target tables at
       1.125 GHz only, no record row for the grade's levels, a dead branch
       in the tile's floorplan and no bad input for the new die check.
     - note
     - Documents mended, the branch removed, record rows written by the
       release run, and a bad input added.
     - ``floorplan_wide_tile`` fails as it must; sign-off's record check
   * - L1
     - Sign-off counts no glitches, so a slower or unevenly timed mapping
       can read as a saving while it switches more.
     - serious
     - Each change in the multiplier, accumulator and requantizer groups is
       also measured by a delay-annotated simulation of the tile's routed
       netlist over 4,000 cycles of the workload (``make tile-toggles``),
       before and after, on the units' transitions and switched load; a
       gain is claimed only where both measures show it.
     - the toggle tables of run 49 and run 53 and of each lever's pair of
       runs in the run record
   * - L2
     - A new enable gives no clock gate, or synthesis puts in one of its
       own outside ``mxu_clock_gate`` with its test enable open.
     - serious
     - No RTL change (no group qualifies). Synthesis with a power weight
       would put in clock gates of the library, so clock gating is turned
       off with it. Every gate cell of the synthesized and the final
       netlist must sit inside an instance of the design's gate.
     - ``make check-clock-gates`` on both netlists, with a netlist holding
       one other gate that fails; scan shift through every chain; the
       locked ``stall`` run on the sources and netlists
   * - L3
     - The tile's tree may move while the top keeps a tree balanced to the
       old one, and neither level's sign-off sees it.
     - serious
     - The routed tile's tree is balanced again on its extraction and its
       mean insertion delay brought back to run 49's. ``make
       check-insertion`` holds the mean and spread of the registers' early
       and late arrivals at SS and FF, and the timing view's clock-tree
       rows up to the slew that the top gives the tiles' clock pins, within
       5 ps of run 49's, before the top is signed off.
     - ``check-insertion``; a copy with one more buffer ahead of the root
       fails; flat timing of both levels at SS and FF
   * - L4
     - A 10% target would rest on levers that the RTL has already used.
     - serious
     - The target is 8.07 mW, and the plan's budget gives each lever its
       share from the breakdown.
     - sign-off's ``power_mw`` goals of both levels; each lever's gain in
       the run record
   * - L5
     - The top's power used a typed tile figure that no run ties to the
       tile's GDS.
     - serious
     - The typed figure is gone: sign-off reads each tile's power from the
       tile's own signed-off run, named by the macro's report, and its
       levels check holds that run to the same GDS and RTL. The project
       does not test sign-off's own checks, so no bad input is made for
       this one.
     - the power note and the levels check of the top's sign-off
   * - N1
     - The insertion check passed while the tile's weight and input
       registers came 4.4 to 5.0 ps later at FF, more than the 4.2 ps by
       which the flat weight path held; the clock gates moved by up to
       19 ps and are not judged.
     - serious
     - Flat timing of the top with the revised tile at SS and FF, in
       ``make signoff`` ahead of the top's sign-off. The 4.2 ps path runs
       between two of the top's registers and is unchanged; the paths from
       the tile-port registers into the tiles' weight registers hold by
       59.4 ps at FF (50.8 ps in the grade).
     - ``make flat-timing``
   * - N2
     - The toggle summary stopped on an adder output that drives nothing,
       which has no extracted wire, so ``make signoff`` would fail.
     - serious
     - A net without loads counts its pins' load alone; a loaded net
       missing from the parasitics still fails.
     - ``test-tile-toggles``: parasitics without one loaded net fail
   * - N3
     - Sign-off's goals still held the grade's bounds (8.53 mW, 2,447.1 µm²,
       150.7 mW) and no setup margin.
     - serious
     - Goals of 8.07 mW, 2,390.8 µm² and 15 ps of setup for the tile, and
       142.8 mW and 15 ps for the top. The top's own share has no figure
       of sign-off's, so it is taken from ``make count-cells``.
     - sign-off's goals check
   * - N4
     - The glitch measure covered the tile as a whole, not each change.
     - moderate
     - Each lever is also measured on its own, by a run without it, with
       both measures.
     - the lever table of the run record
   * - N5
     - The plan's breakdown table added up to 10.87 mW, since its rows
       overlapped.
     - moderate
     - One partition by unit that adds up to 8.49 mW, with the clock
       network, repair buffers and SLVT cells given beside it.
     - the plan
   * - N6
     - The reading that no RTL change pays rested on per-bit shares, and
       the shift register's case was misstated.
     - moderate
     - Word-level shares of the first tile's register groups through the
       workload's passes (``make register-activity``). They show the
       accumulators' upper bytes clocking while they hold, whose gate
       would need the adder's carry ahead of the gate's clock; the plan
       says why neither that nor the shift register is changed.
     - the plan and the run record
   * - N7
     - The threshold recovery judged each move at its own cell, and moves
       along one path took the worst slack from 21.5 to 19.6 ps on the
       routes' estimate, under its margin of 20 ps.
     - moderate
     - After the moves, the worst paths give their moved cells back until
       every end keeps the margin.
     - the recovery step's log line; sign-off's setup goal
   * - N8
     - The breakdown needed sign-off's cell count, which a run of some
       checks alone lacks.
     - minor
     - Without it the cells are held to the netlist alone, and the output
       says so.
     - the lever runs' breakdowns
   * - N9
     - The clock-gate check read the synthesized netlist alone.
     - minor
     - It also reads the final netlist.
     - ``make signoff``
   * - N10
     - Loose ends: a comment naming an 8% derate beside a setting of 6%, a
       loop that ran once, the cover of L5, and a sign-off folder that did
       not follow the build folder.
     - minor
     - Mended; the top names the tile's report under the build folder.
     - reading
   * - T1
     - The status acknowledge's synchronizer lengthened to seven flops shows
       core-side changes in the fabric copy after the twelfth fabric edge,
       against the specification's 12 cycles, and passed every run of the
       bench at all three periods, since no run timed the transfer.
     - major
     - The specification gives each change's core edge from a port event
       and the read rule. The bench checks every read of ``STATUS``,
       ``FAULT_COUNT`` and ``FAULT_GROUP`` against the core-side history,
       with back-to-back reads around each change.
     - ``make test-crossing-ratios`` (``status_acknowledge_seven`` at all
       three periods); the ``FIGURE status_latency_*`` lines of every run
   * - T2
     - The start acceptance without its reset term loads the pass's copy
       at the first core edge of a fabric reset, and passed every run.
     - moderate
     - No port shows it, since every acceptance loads the copy again and
       only a running pass reads it. A check bound to the start handshake
       on the sources asserts that the copy changes only at an acceptance
       or in reset.
     - ``make test-crossing-ratios`` (``start_accept_reset`` at all three
       periods)
   * - T3
     - A load beat offered at the first edge that a core reset holds was
       accepted, since ``ld_ready`` came from a register that the reset
       clears only at that edge, and the same edge cleared the buffer's
       entries, so the beat was lost: a scale and bias beat left its
       channel with the old values, an activation beat gave wrong outputs
       that the checker cannot see. Every run passed, since the loader
       counted the beat as accepted and the outputs check began one or two
       edges later.
     - major
     - ``ld_ready`` is the register masked by the synchronized core reset.
       The bench checks at every edge that the reset holds that no beat is
       accepted and ``ld_ready`` is low, and a run offers beats of every
       target at the first held edge, with the fall at eight phases of the
       core period, then judges a pass.
     - ``load_resets`` run; ``make test-crossing-ratios``
       (``load_ready_unmasked`` at all three periods)
   * - T4
     - Where a START write ended at an instant that is also a core edge, the
       bench's status model took the earliest acceptance as the latest. A
       synchronizer that resolves one edge later lets load beats that keep
       arriving move the acceptance on by several edges, and the bench then
       failed a ``PENDING`` that fell in time (``crossings`` at 888.89 ps
       once the load port's repair changed the traffic after a reset).
     - moderate
     - The model's latest acceptance follows the count one higher through
       the load buffer's rule.
     - ``make crossing-ratios``; ``crossings`` with seeds 21 to 40 at three
       periods, run once
   * - U1
     - The new section said ``PENDING`` falls at the acknowledge of the
       start, which would let ``BUSY`` read 0 between the acceptance and
       the copy that shows the accepted pass.
     - major
     - Stated as the design works: ``PENDING`` is held until the core
       withdraws its acknowledge, which follows the transfer that carries
       the accepted pass. The 12-cycle rule still applies to ``PENDING``
       from the acceptance, and the design misses it (see the pending
       list).
     - the bench's ``PENDING`` checks; ``make status-latency``
   * - U2
     - A reset while a copy is in flight: whether the copy may take a
       cleared snapshot was not stated.
     - major
     - Stated: a reset clears the request and acknowledge, never the
       snapshot.
     - ``crossings`` run, status transfer cases
   * - U3
     - The acceptance mutant changes no port, so no outcome check of the
       bench can catch it; at 833.33 ps the clocks' phase barely moves.
     - major
     - A proof shows the mutant's bus responses, start pulses and copy
       equal to the sources' while a pass may read the copy. It is caught
       by a check bound to the start handshake on the sources, and the
       status acknowledge pulse, which changes no port at 833.33 and
       888.89 ps, by one bound to the status handshake. The sweep also runs
       at 888.89 and 784.31 ps, where the phase walks.
     - ``make proofs``, ``make test-crossing-ratios``
   * - U4
     - A pass accepted just before a fabric reset reads idle after it
       until the copy is renewed.
     - moderate
     - Stated in the section on the status transfer; the bench allows it.
     - ``crossings`` run
   * - U5
     - Two ``CTRL`` writes back to back, and a configuration write right
       ahead of ``START``, had no stated outcome.
     - major
     - Stated in the concurrent requests: the second START write is
       answered ERROR, and the START write is judged and copies with the
       new configuration.
     - ``normal`` run (a configuration write right ahead of ``START``);
       a START write right behind another is not run
   * - U6
     - The acceptance edge was not exact with load beats waiting.
     - moderate
     - Stated: waiting beats are written one each edge from edge 6 after
       the pass's last beat, and a start waits while beats keep arriving.
       Activation beats written during a pass are not seen at the ports,
       so the bench bounds the edge there.
     - bench status checks
   * - U7
     - Coinciding edges of the two clocks make edge counts races.
     - moderate
     - Stated that the counts assume no coincidence and may be one higher
       where a synchronizer resolves the other way.
     - reading
   * - U8
     - "During fabric reset or its synchronizer delay" disagreed with the
       edges of the section on resets.
     - moderate
     - Restated in those edges.
     - ``resets`` run
   * - U9
     - A value held for less than 12 cycles may never show, and three
       registers cannot each be read in every cycle.
     - moderate
     - Stated: such a value may never be shown, and the three copies load
       at one edge.
     - bench status checks
   * - U10
     - The fault pulse under back-pressure: the two points between which
       stall cycles delay it were read two ways.
     - moderate
     - None in this revision. The fault and stall runs check the pulse as
       the bench reads the rule, and pass.
     - ``fault`` and ``stall`` runs
   * - U11
     - One reset alone from a random start state has no defined outcome.
     - moderate
     - The crossings run starts from both resets, then traffic, then the
       reset under test.
     - ``crossings`` run
   * - U12
     - The sweep's time in CI was not shown to hold.
     - moderate
     - Measured; the tile's configuration runs the short sweep.
     - CI time in the run record
   * - U13
     - Registers held from the third edge seemed to contradict the second
       cycle of an ERROR at that edge.
     - minor
     - None: the response flops have no reset, and the reset runs check
       every cycle around each pin.
     - ``resets`` run
   * - U14
     - A write answered OKAY whose data phase ends at the first held edge
       is lost.
     - minor
     - A START write there creates no start, which is now stated; a
       configuration write there is replaced by the reset value.
     - ``inject`` and ``crossings`` runs
   * - U15
     - The fabric link's first beat after a reset was read two ways.
     - minor
     - None in this revision; the ``link`` run checks it as specified.
     - ``link`` run
   * - K1
     - ``PENDING`` counted from the acceptance edge A cannot meet 12 fabric
       cycles at 888.89 ps, and a snapshot taken at A+1 still shows the
       pass before it, so that flagging it would drop ``PENDING`` over
       stale ``FAULTED`` and ``FAULT_COUNT``.
     - serious
     - The mark is ``report_pending`` as the snapshot edge samples it, so
       the first snapshot of edge A+2 or later carries it. ``PENDING`` is
       a change of edge A+1 in the read rule, and the interface
       specification says why.
     - the patched bench's status checker at the three periods, with the
       ``pending`` run's directed case at 888.89 ps (START data phase
       ending 2.89 core periods before A, ``PENDING`` low at the twelfth
       fabric edge after A+1, 11.92 cycles); ``make status-latency-pending``
   * - K2
     - A hold mux on a spare flop's inverted output turns the bit over
       every cycle.
     - serious
     - Each hold loop has an inverter: the mark's AO22 drives its flop
       through ``spare_host_inv_2``, and the wait's loop runs through a
       NOR2, an inverter, a NAND2 and the AO22, which keep its polarity.
     - the register-by-register proof of the edited and the final netlist;
       ``loop_without_inverter`` (the mark's flop fed from the AO22
       directly) fails it; the patched bench on the final netlist
   * - K3
     - New bits behind the snapshot and copy clock gates would
       resynthesize onto gated leaves that the spares cannot match.
     - serious
     - The patch writes the mark and the wait as enable registers on the
       free-running clocks. The proof names each spare flop used as the
       register that it holds.
     - sign-off's ``equiv`` of ``mxu_1200_pending``; the project's proof
       of the edited and the final netlist against the patched sources'
       synthesis
   * - K4
     - A placement fallback could not pass a frozen table that keeps
       placement, base layers and the clock tree.
     - serious
     - The change fits the spares, so no fallback was taken.
     - the metal-only frozen table of ``mxu_1200_pending``
   * - K5
     - The cluster's counts were misstated, flops must be counted by clock,
       and a wait that only a fabric reset clears would hold ``PENDING``
       after a core reset.
     - minor
     - Counted by kind and clock before the edit (one of the two core
       flops used). The wait is cleared by ``fab_handshake_rst_n``.
     - the mapping's count in the run record; the ``crossings`` run's
       reset cases between the acceptance and the marked copy
   * - J1
     - With the four-phase start handshake ``report_pending`` has no reader
       in the start module, and the acknowledge's gate of the release
       (an AO221) takes it on one pin of an AND term whose other pin is the
       inverted synchronized request.
     - moderate
     - The pin moves to the inverted request, so the term reads the request
       alone and no spare is spent on the acknowledge.
     - the proofs above; the patched bench on the final netlist
   * - J2
     - The mark must not be reset, since a reset of one side could change
       it under a copy in flight, as the snapshot itself would.
     - moderate
     - The mark has no reset, like the snapshot, and the fabric side reads
       it only through the copy's qualifier, which either reset clears.
     - sign-off's ``crossings`` (the mark listed as qualified); the
       four-state run on the patched sources
   * - J3
     - The first mapping took four of its inputs from nets that run on M4
       to M6 (the snapshot gate's and copy gate's enables, the start
       write and ``PENDING``'s AND), so that rerouting them would change
       those masks too.
     - moderate
     - The mapping takes the same logic from nets on M1 to M3: the
       snapshot enable is built again from its two inputs, the start write
       is taken inverted, and the wait joins ``PENDING`` at the AND's
       inverted start-write input instead of behind its output. Only the
       status acknowledge, on M1 to M4, remains.
     - the frozen table's layer items of ``mxu_1200_pending``
   * - J4
     - The edited netlist derives from the released synthesis, so the patched
       synthesis' stages guide no proof of it against the patched sources,
       and that proof found no relation between the registers.
     - moderate
     - The proof is made in two steps: the patched sources against their
       synthesis, and the edited netlist against that synthesis register by
       register.
     - ``make metal-final`` (both proofs); ``loop_without_inverter``
   * - J5
     - The route of the first mapping's changed nets met one held neighbour
       at a driver pin (a spacing fault on M2 against ``_20091_``, run 57).
     - minor
     - A held net that the changed wiring cannot pass is released to the
       router in a further run, and counts among the rerouted nets; the
       second mapping's nets routed in one run.
     - the stage's route logs (``2_route.1.log``, ``2_route.log``); the
       frozen table's rerouted nets
   * - J6
     - The flow's final timing of the change read the tile's release views,
       while the released top's own stages were timed on the grade tile's,
       and so missed a scan output by 10.7 ps that the released top meets.
     - minor
     - The change's stages read the same views as the released top's;
       sign-off reads the tile's own views as before.
     - the stage's final timing (+36.1 ps, as the released top's)
   * - M1
     - The new top would be closed on the grade tile's views and signed
       off on release 1.3.1's tile, whose views differ by up to 10.7 ps on
       a scan output and 39 ps on the stall path.
     - serious
     - Every stage of ``mxu_wide_1200``, synthesis included, reads the
       tile that main builds, whose views sign-off names for ``mxu_tile``;
       the grade's tile leaves the top's flow.
     - ``make check-tile-views`` (synthesis and 14 layout stages, each
       tile view read equal to sign-off's by checksum) and its bad input;
       ``make check-flow-slack`` (the final stage's setup and hold within
       2% of the period of sign-off's) and its bad input
   * - M2
     - The supply-grid comparison with release 1.1 cannot pass once the
       weight SRAMs move, since the macro grid and the band's straps and
       vias move with them.
     - serious
     - The comparison keeps the supply pins and M7 to M9 equal everywhere
       and M1 to M6 equal below the SRAM band and its gap
       (y < 219.24 µm); sign-off's grid check, the macro powers and the
       drop judge the band. The upper end of an M7 strap in the band is
       left free (Y4).
     - ``make check-grid``; bad inputs with one M9 strap moved, one M5
       strap below the band moved, one M8 strap over the band moved and
       one M7 strap ending in the band moved, each failing on its layers
       alone
   * - M3
     - The floorplan check, flat timing and cell count named the weight
       SRAMs by ``fakeram_256x128``, expected nine SRAM clock pins and read
       ``mxu_1200``'s configuration.
     - minor
     - The checks find the SRAMs by the registers that take their read
       data and hold the derivative to its own rules (each wide SRAM over
       its column pair, pins on the channel between them, ``u_wbuf_0`` MY
       and ``u_wbuf_1`` R0, seven SRAM clock pins, the ``mxu_wide_1200``
       configuration); each bad input now fails one item alone.
     - ``make check-floorplan``, ``test-check-floorplan`` (a new bad input
       turns ``u_wbuf_1`` to MY), ``make flat-timing``,
       ``test-flat-timing`` (a new bad input cuts one tile's weights)
   * - M4
     - The plan sized the pin-edge strip for registers and hold cells that
       the design as built does not put there; what gathers at a pin edge
       is the repair buffers of the write and read buses, now on one edge
       at a 0.144 µm pitch.
     - minor
     - The 2 µm halo stays the keep-out along each pin edge: on the first
       layout no gcell along either edge overflowed, every data pin was
       reached, and the strip 2 to 6 µm outside each edge holds its cells
       at 41% of its area. The read registers are left to the placer,
       since holding them beside the read outputs moved the long run onto
       the read-to-spine bus (Y6).
     - ``make check-pin-edges`` and its bad inputs; the cell count's
       repair buffers by bus against release 1.3.1's; runs 60 and 61
   * - Y1
     - Two spare clusters were centred where release 1.2's placement put
       them, host at (47.8, 296.2) µm and sequencer at (52.5, 280.6) µm,
       which lie under the new ``u_wbuf_0``.
     - moderate
     - Each cluster is centred on the median of its module's cells in the
       derivative's own global placement.
     - the global placement's spare-cell lines; the floorplan check's
       ``no cell within 1 um of a macro``
   * - Y2
     - ``mxu_pkg`` is a source of the tile, and the tile's power test ran
       on the top's sources, so a new package constant or the fold itself
       would have rebuilt the tile, whose layout must stay release 1.3.1's.
     - moderate
     - The weight SRAMs' count stays local to the top, and the power test
       runs on release 1.3.1's sources taken from its commit; its recording
       is byte for byte the earlier one.
     - ``make -n tile-final`` on the working build; the tile's files
       compared with run 56's in the release run
   * - Y3
     - Sign-off reads the frozen check's start with the configuration's
       macros, and release 1.1's start holds ``fakeram_256x128``, which the
       derivative no longer names, so the check stopped with an error
       (run 60).
     - minor
     - The configuration names ``fakeram_256x128`` by its LEF alone, as the
       start's macro; the derivative places none.
     - sign-off's ``frozen`` (ports, pins, pin order and outline)
   * - Y4
     - The grid generator trims each strap at its last via, and ten VSS M7
       straps end 1.076 µm lower or higher at the die's north edge where
       the weight SRAMs left or came, so M7 cannot stay equal everywhere
       as M2 planned.
     - minor
     - An M7 strap's net, width, place and lower end must stay; only an
       upper end that lies in the band is free.
     - ``make check-grid``; the bad input with an M7 strap moved
   * - Y5
     - The tile's sign-off run reads the top's sources through the tile's
       testbench, so its levels check fails the top after the fold although
       the tile's layout is unchanged (run 60); the tile's design file also
       named the 256x128's wrapper and model in its bench.
     - minor
     - ``make signoff`` judges the tile again before the top, and the
       tile's design file names the 256x256's wrapper and model.
     - sign-off's ``levels`` item of ``mxu_wide_1200``
   * - Y6
     - Holding each weight SRAM's 256 read registers in a 6 µm strip beside
       its read outputs (run 61) left no repair buffer on the read outputs
       but 1,279 on the read-to-spine bus, 2,882 on the weight buses in
       all and 33,539 own cells, over release 1.3.1's 32,346.
     - minor
     - The read registers are left to the placer (``READ_REGISTER_STRIP``
       of 0); the read outputs then carry more buffers than in release
       1.3.1, the weight buses fewer in all.
     - the cell count's weight buses in ``runs/wide_memory.rst``
   * - Q1
     - Removing buffers turns hold-limited paths into hold cells: a removal
       judged on setup alone takes the SRAM inputs first, though their hold
       at FF is +17.5 ps, and a BUFx2 is 11.0 to 16.6 ps at FF; the hold
       cells had no room in the bound.
     - serious
     - A buffer is tried only where its hold slack at FF less its own
       shortest FF delay keeps the 12 ps margin, and kept out only where
       setup at SS and hold at FF at its driver and loads still keep theirs;
       the stage ends with hold repair, and the three kinds share one budget.
     - the recovery's log ``reports/7_recover.removals.tsv`` (4,600 removed,
       1,695 put back, 25 hold cells added, run 64); the count by origin
       (7,801 of 9,140); sign-off's hold at FF (+4.45 ps)
   * - Q2
     - The setup margin cannot be read from the flow-slack check, which
       compares worst slacks on different paths; with run 56's correlation a
       15 ps margin would land near +11.4 ps.
     - serious
     - The margin is set endpoint by endpoint from each repair stage's
       offset to sign-off on runs 56 and 62; the same rule bounds the
       recovery's setup keep.
     - ``runs/setup_offsets.rst`` (15 ps at every stage; every endpoint
       under 60 ps pessimistic); run 65 (15 ps gave 100 more cells, the lever
       dropped); the recovery's offsets (17.5 ps allowed, 40 ps kept);
       sign-off's setup at SS (+44.1 ps)
   * - Q3
     - The wire-estimate lever can only add buffers, and a new global
       placement moves the spare clusters with their modules' medians.
     - serious
     - The lever has a share only if measured resistances show the estimate
       wrong; the clusters take run 62's centres as fixed centres.
     - the resistance table of ``runs/repair_cells_run62.rst`` (the long
       nets read 1.16 to 1.34 times the estimate, so a truer estimate adds
       buffers, and the lever was dropped); the global placement and
       ``spare_cells.txt`` byte for byte run 62's; ``make check-floorplan``
   * - Q4
     - No lever reached the read outputs' bound of 309, since their buffers
       serve the read registers in the spine and meet slew and load limits,
       and holding the registers at the pin edge moved the buffers onto the
       read-to-spine bus.
     - serious
     - The read outputs and the read-to-spine bus are one budget (629); the
       read registers move only in a run of their own where the measure
       shows a gain in the sum.
     - the cell count's weight buses (723 to 251 after the recovery, run
       64); no read-register run was needed
   * - Q5
     - The 25% repair-buffer target did not deliver the 10% cell target:
       about 19,960 cells do not move, and 3,232 buffers free about 307 µm²,
       not 388.
     - minor
     - The budget is the three kinds together, at most 9,140, and the area
       bound 4,530 µm².
     - the count by origin and area against run 62's (27,762 cells,
       4,393.9 µm², run 64)
   * - X1
     - Five in six of run 62's timing repair buffers (6,256 of 7,139) come
       from the timing-driven global placement, which buffers while the
       cells heap together; the margin after the tree steers only 435 of
       them, and 11,901 of the 13,115 repair cells lie on paths with 100 ps
       or more at sign-off.
     - serious
     - The buffers are taken out after global routing, where the routes'
       estimate judges them, rather than by a lower margin.
     - the count by stage in ``runs/repair_cells_run62.rst``; run 64
   * - X2
     - A recovery that keeps 20 ps of setup, as the offsets would allow,
       took out 65 more buffers but left the routed layout 1.3 ps short of
       hold on the flow's extraction, which stops the routed step (run 68).
     - moderate
     - The recovery keeps 40 ps; most candidates lie far above either keep.
     - runs 64 and 68
   * - X3
     - The recovery also takes out buffers that the router's load repair
       gave to nets over the tiles and SRAMs for sharper edges against
       switching neighbours, which no limit asks for; sign-off has no
       crosstalk analysis to judge that.
     - moderate
     - Every load's slew stays under 200 ps (320 ps is the cells' limit);
       the nets over blocks get no bound of their own. Open.
     - the recovery's slew check (1,304 buffers put back for it, run 64); none for
       crosstalk
   * - X4
     - The clock lever's first try changed the clock tree script, which the
       tile's stages also read, so make rebuilt the tile in the experiment
       builds.
     - minor
     - The change was withdrawn with the lever; the recovery is a stage of
       the top alone, and no script that the tile reads changed.
     - the rebuilt tiles equal to release 1.3.1's by checksum (run 65's
       build); the tile compared with run 56's in run 69
