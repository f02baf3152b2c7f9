Testbench, mutants and gate-level runs
======================================

The top testbench has seven runs (``normal``, ``workload``, ``stall``,
``fault``, ``loads``, ``resets``, ``link``), about 3 s together in the
sign-off simulator, and it tests each tile where it stands. Sign-off's bench
check runs it on the RTL, and its gate-level check runs it on the
synthesized and final netlists of each level, from three random starts and
from all ones.

The bench figures are those of the sign-off runs recorded in
``runs/signoff.csv``. Coverage and mutants are from
``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage``
at each level, after the internal assertions returned.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - ``bench_macs_per_cycle``
     - 256
     - 256
   * - ``bench_layer_macs_per_cycle`` (four passes, streamed activations)
     - 250.77
     - 250.77
   * - ``bench_fault_latency_cycles``
     - 6
     - 6
   * - lines, branches covered
     - 100%, 100%
     - 99.7%, 99.2%
   * - mutants caught, of all and of control
     - 100%, 95%
     - 100%, 100%

CI runs these checks at both levels with ``-j 12``. With the testbench
revision's bench the mutants took 75 s for the tile and 254 s for the top, and
the coverage check, beside them, about a minute at each level (commit
5fdb574).

Internal assertions
-------------------

The top's RTL holds nine internal assertions, all in the core domain. Each
is disabled until its module has seen its own synchronized core reset
asserted and then released. A flag (``reset_seen``) starts at 0 and is set at
the first edge that samples the reset low, and the assertion is also
disabled while the reset is low. The drain port keeps its last three reset
samples (``reset_history``) instead. Only the assertions read these
registers, so synthesis removes them, and they are given a start value
because a gate-level run starts every other register at any value.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Module
     - Checks that
   * - ``no_accept_when_full``
     - ``mxu_load``
     - a load beat is accepted only into a free entry
   * - ``no_stall_after_scale_write``
     - ``mxu_load``
     - the stall register is low in the cycle after a scale or bias beat
       leaves for a tile
   * - ``skid_only_in_stall``
     - ``mxu_out``
     - the skid buffer holds a beat only while the stall register is set
   * - ``release_needs_head``
     - ``mxu_predictor``
     - the checker releases only a valid head
   * - ``tail_behind_head``
     - ``mxu_predictor``
     - a valid tail has a valid head
   * - ``no_push_when_full``
     - ``mxu_predictor``
     - no sum is pushed into a full queue unless its head is released
   * - ``start_when_idle``
     - ``mxu_seq``
     - a start is accepted only while no pass is busy
   * - ``read_write_apart``
     - ``mxu_sram_port``
     - no SRAM is read and written in the same unstalled cycle
   * - ``no_tile_beat_in_reset``
     - ``mxu_drain_port``
     - a tile's drain valid is low once the port has been in reset for
       three edges, since the tile's logic follows two edges later

Synthesis of both levels (``make tile-synth top-synth``, the top on the
tile's views of the sign-off runs) gave netlists byte for byte equal to those
built from the RTL without the assertions:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells before
     - Cells after
     - Flip-flops before
     - Flip-flops after
   * - tile
     - 12,787
     - 12,787
     - 2,854
     - 2,854
   * - top, with its 8 tiles and 9 SRAMs as cells
     - 18,750
     - 18,750
     - 6,543
     - 6,543

Each assertion was seen to fail on a deliberate edit of a copy of the RTL,
run in the bench check's simulator, and every run passed on the unchanged
copy. ``no_tile_beat_in_reset`` was seen to fail on the mutant that it
catches (see below).

.. list-table::
   :header-rows: 1

   * - Assertion
     - Edit
     - Runs that failed
   * - ``no_accept_when_full``
     - ``ld_ready`` always high
     - ``workload``, ``loads``, ``resets``
   * - ``no_stall_after_scale_write``
     - scale and bias beats leave the buffer during a pass
     - ``loads``
   * - ``skid_only_in_stall``
     - ``stall_output`` held low
     - ``normal``, ``stall``, ``fault``, ``loads``
   * - ``release_needs_head``
     - the head is never filled from an empty queue
     - all seven
   * - ``tail_behind_head``, ``no_push_when_full``
     - ``tail_valid`` set by reset
     - all seven, and ``no_push_when_full`` in ``stall``, ``fault``,
       ``loads``, ``resets``
   * - ``start_when_idle``
     - ``start_ready`` ignores ``busy``
     - ``normal``, ``workload``, ``resets``
   * - ``read_write_apart``
     - activation beats written during feeder reads
     - ``workload``, ``resets``

Mutants that survived
---------------------

Sign-off simulates each mutant in the RTL as Yosys reads it, which has no
assertions. At the tile's level that is the tile alone, and the top around
it is simulated as its RTL, so the top's assertions can catch a tile's
mutant. At the top's level the whole design is mutated, and only the
testbench judges.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile before
     - Tile after
     - Top before
     - Top after
   * - mutants caught, of all
     - 100%
     - 100%
     - 100%
     - 100%
   * - mutants caught, of control
     - 90%
     - 95%
     - 100%
     - 100%
   * - survivors
     - 2
     - 1
     - 0
     - 0
   * - set aside by rule and redrawn
     - 0
     - 0
     - 4
     - 4

The draws of both levels were unchanged by the assertions and their
registers. The outcome of each mutant that survived a run or was set aside
for other than SRAM pins:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``mxu_host_config.sv``: bit 7 of the clipped height inverted in the
       legality check
     - caught since the ``normal`` run writes each configuration field just
       before a ``START`` around the limit ``H W N = 1024`` (H = 256 with
       3x3, N = 1 and W = 4 was answered ERROR on the mutant)
   * - ``mxu_host_status.sv``: the core reset term of the status copy's load
       inverted
     - caught since the ``resets`` run reads ``STATUS`` in each fabric cycle
       after a core reset (the first OKAY read returned the value from
       before the reset)
   * - ``mxu_tile_requant.sv``: reset of ``drn_valid`` lost
     - caught by ``no_tile_beat_in_reset`` in the ``resets`` run, whose core
       reset in mid-pass meets a drain. The tile's valid stays high for one
       edge longer, which no port shows, because the top's drain-port valid
       is held in reset from the third edge after the pin falls.
   * - ``mxu_tile_config.sv``: stall term of the scale and bias write enable
       stuck at 1
     - no check can see it. A scale or bias beat leaves the load buffer only
       while no pass is busy, and the stall register can rise only while
       ``out_valid`` is high, which needs a pass, so the tile never takes
       such a beat under a stall. ``no_stall_after_scale_write`` checks this
       in every run and stayed silent. Sign-off's proof of the tile takes its
       inputs as free, so it cannot show the mutant equivalent, and the testbench
       drives only the top's ports.
   * - ``mxu_weight_path.sv``: ``weight_present`` stuck at 1 (set aside by
       rule)
     - no check can see it. The read and spine registers then also load in
       cycles between steps, in which no tile port takes the word, and the
       next step's load is made at the same edge as without the mutant. No
       port shows these registers, and the top's mutant runs have no
       assertions.
   * - ``mxu_tile_requant.sv``: ``select_valid`` of tile 1 stuck at 1 in
       the logic of ``part_valid`` (set aside by rule)
     - not simulated by sign-off. The same change in every tile, made by
       hand, failed every run with beats offered while no pass was running.

Release 1.1
-----------

The patch of release 1.1 adds the ``inject`` run (``+test=inject +seed=8``),
written from the specification's section "Checker self-test". It walks
``INJECT_BIT`` over 0 to 47 and one value above, runs an aimed walk in which
group 0 of each pass carries a real error in bit b that the inverted bit
cancels, queues starts behind self-test passes, plants a real mismatch in a
later group and sweeps each reset over the start transfer. Some of its passes
read ``STATUS`` in every transfer from the ``START`` write to the pass's end,
with the write placed at each of the 8 phases of the fabric clock against the
core clock. Every earlier run passes on the patched RTL, and the ECO's gate
check ran all 8 runs on the resynthesized and the final netlist.

The ECO's mutants were drawn twice. The first draw, over all modules, left
one survivor, and the ECO's configuration then kept the modules that the
patch does not change out of the draw, so that its 50 mutants fall in
``mxu``, ``mxu_checker``, ``mxu_host`` and ``mxu_host_start``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``mxu_host_start.sv``: ``cfg_inject_bit[2]`` stuck at 1 (first draw)
     - survived the walk, which sees only fault or no fault and the pixel
       count, since bit b | 4 is below 48 whenever b is. Caught by the aimed
       walk, in which only bit b cancels the planted error.
   * - ``mxu_host_start.sv``: the status report's pending flag inverted in
       the acknowledge's fall (second draw)
     - survived, since no run read ``STATUS`` in consecutive transfers
       around an acceptance. Caught by the back-to-back ``STATUS`` reads,
       which see ``BUSY`` and ``PENDING`` fall before the accepted pass shows,
       at 11 of the 16 write phases. On the draw's rerun with that check only
       the mutant below survives.
   * - ``mxu_checker.sv``: bit 3 of the reset value of ``column_beat``
       inverted (second draw)
     - no check can see it. ``column_beat`` loads from the beat counter at
       every edge without a stall, and the registers that read it load only
       behind ``column_valid``, which the same reset clears, so the reset
       value is never read. The stall register is cleared by the same reset.
       Sign-off's proof did not decide it within its time.

Gate-level runs from all ones
-----------------------------

The first whole sign-off of the tile failed ``gatesim`` in all 14 runs::

   fail synth/test=normal,seed=1: fails from ones: %Error: mxu_seq.sv:369:
   Assertion failed in mxu_tb.dut.u_seq.start_when_idle

At the tile's level the rest of the top is simulated as RTL. Its internal
assertions were disabled only by the synchronized core reset, whose flops
start at 1 in that run, so they judged the state before reset had acted. The
four-state runs from a random start had shown the same for three other
assertions. The seven internal assertions were first removed (commit
e8cca17), and the tile's next whole sign-off passed ``gatesim``.

They returned with the wait for a seen reset described above, beside two new
ones. Then:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/mxu_tile.toml --only gatesim``
     - PASS, 14 of 14 items, no assertion message in the 56 runs
   * - ``signoff run signoff/mxu.toml --only gatesim``
     - PASS, 14 of 14 items
   * - the bench on the RTL in the bench check's simulator, every run from
       three random starts
     - 21 of 21 passed, no assertion message
   * - the four-state testbench of ``make xcheck``, from X
     - XCHECK PASS, no assertion message
   * - the four-state simulator from three random starts of the top,
       ``normal`` and ``resets``
     - 6 of 6 passed, no assertion message

Without the wait, the same RTL failed ``start_when_idle`` from all ones in
the ``normal`` and ``workload`` runs, and ``skid_only_in_stall`` from one of
the three random starts of the four-state simulator.

Testbench revision on release 1.3.1 at 1.2 GHz
----------------------------------------------

The revision adds a status checker to every run and a ninth run,
``crossings`` (``+test=crossings +seed=9``), and changes no RTL. The tile's
configuration runs ``crossings`` with ``+sweep=short``, three cycles of each
family, to keep the tile's sign-off short.

Status transfer
~~~~~~~~~~~~~~~

``tb/mxu_tb_status.sv`` watches the ports only. From the START writes on
the bus, the load beats accepted, the last beat of each pass, the ``fault``
pulses and the reset pins it rebuilds the history of the core-side fields
that the status transfer carries, with the edges of the specification's
section on the status transfer, which the model states once. Every read of
``STATUS``, ``FAULT_COUNT`` and ``FAULT_GROUP`` in every run is held to that
history. A value older than the twelfth fabric edge after a change, a value
that the core side had not yet made, a ``BUSY`` other than the copy's busy
flag or ``PENDING``, and a ``PENDING`` that falls before ``STATUS`` shows the
accepted pass fail the run. Whenever no task holds the bus, the AHB-Lite
driver reads the three registers in turn, one transfer each fabric cycle, so
that each change is bracketed by reads. A START write whose data phase ends
at an edge held by a reset is predicted to create no start, and the ``inject``
and ``resets`` runs also check that a start the model discards never runs.

``PENDING`` falls later than 12 fabric edges after the acceptance in every
run that queues starts, because the core withdraws its acknowledge only after
a status transfer has carried the accepted pass. The checker prints each such
fall as a ``BENCH MISS`` line and counts it without failing the run, so that
sign-off's mutants, coverage and gate-level runs still judge the rest. ``make
status-latency`` reads those lines and fails, and the miss stands in
``signoff/pending``.

The largest latency of each field over the nine runs, in fabric cycles, is
the time from the change's core edge to the first read of any of the three
registers that proves the copy holds it (``make status-latency``, the
release run below). ``PENDING`` is not part of the copies, so its figure
comes from ``STATUS`` reads alone and can lie up to two cycles high.

.. list-table::
   :header-rows: 1

   * - Field
     - 833.33 ps, sources
     - 888.89 ps, sources and final netlists
     - 784.31 ps, sources and final netlists
   * - ``BUSY``, ``PASSES``
     - 12.0, 12.0
     - 12.0, 11.9
     - 12.0, 12.0
   * - ``FAULTED``, ``FAULT_COUNT``, ``FAULT_GROUP``
     - 12.0, 12.0, 12.0
     - 11.9, 11.9, 11.9
     - 12.0, 12.0, 12.0
   * - ``PENDING``, from ``STATUS`` reads alone
     - 17.5
     - 18.3
     - 17.5
   * - ``PENDING`` misses of 12 fabric cycles
     - 181
     - 156
     - 185

No field of the copies was shown later than the twelfth fabric edge, and the
sources and the final netlists gave the same figures at each period. In the
runs other than ``crossings`` the acceptance edge follows from the ports,
and ``PENDING`` fell up to 16.9 fabric cycles after it. In ``crossings``,
where load traffic bounds the acceptance edge instead, the misses counted
from its earliest bound reach 26.0 cycles.

Resets across the handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``crossings`` starts from both resets, then gives each case a random legal
configuration over random memory contents, a random point in a pass or
idle, activation beats on the load port to words that no pass reads, and
random back-pressure on the output stream. It then asserts one reset pin,
the other or both, at the minimum lengths, at a random instant in each fabric
cycle and in each core cycle of a start transfer (16 fabric or 32 core
cycles from the end of the START write, written idle or during a pass) and
of a status transfer (14 fabric or 28 core cycles from a pass end or from a
``fault`` pulse). After each reset it checks the first access, a waiting
load beat within 20 cycles of a core reset, and the status reads. The start
cases of a fabric reset alone are predicted by the model, run or discarded,
and checked against what the ports show.

.. list-table::
   :header-rows: 1

   * - Reset
     - Start transfer, fabric and core cycles
     - Outcome at 833.33 / 888.89 / 784.31 ps
     - Status transfer from a pass end and from a fault
   * - ``core_rst_n``
     - 16 and 32
     - every case ended by the core reset
     - 14 and 28 each
   * - ``fab_rst_n``
     - 16 and 32
     - of the 16 and 32 cases, 14 and 25 ran and the rest were discarded
       at 833.33 ps, 12 and 27 at 888.89 ps, 12 and 25 at 784.31 ps, as
       the model predicted each
     - 14 and 28 each
   * - both
     - 16 and 32
     - every case ended by the core reset
     - 14 and 28 each

That is 396 cases at each period, none of them unpredicted, on the sources
and on the netlists.

Mutants
~~~~~~~

The hand mutants are sed scripts in ``tests/cases/``, each on one source,
and ``make test-crossing-ratios`` in CI runs each at the periods named with
the runs named, and passes when one run at each period fails with the given
line. The sources' runs carry two checks bound to the handshakes
(``tb/mxu_tb_start_copy.sv``, ``tb/mxu_tb_status_handshake.sv``): the pass's copy changes only at an acceptance or in
reset, and the core sees the status acknowledge fall only once the fabric
side has withdrawn it. Both pass in every run on the unchanged sources.

.. list-table::
   :header-rows: 1

   * - Mutant
     - 833.33 ps
     - 888.89 ps
     - 784.31 ps
   * - ``status_acknowledge_seven``: the status acknowledge synchronizer
       seven flops long
     - bench, ``normal`` and ``inject``
     - bench, all three runs
     - bench, ``workload`` and ``inject``
   * - ``ratio_status_crossing_slow``: the status crossing two fabric and
       five core stages slower
     - bench, ``normal`` and ``inject``
     - bench, ``normal`` and ``inject``
     - bench, ``normal`` and ``inject``
   * - ``ratio_start_acknowledge_pulse``: the start acknowledge fed to the
       fabric as the one-cycle accept
     - bench, ``normal`` and ``inject``
     - bench, ``normal`` and ``inject``
     - bench, ``normal`` and ``inject``
   * - ``ratio_status_acknowledge_pulse``: the status acknowledge taken from
       the copy's one-cycle enable
     - status handshake check
     - status handshake check
     - status handshake check and bench
   * - ``start_accept_reset``: the start acceptance without its
       ``core_handshake_rst_n`` term
     - copy check, ``resets`` and ``inject``
     - copy check, ``resets``
     - copy check, ``inject`` and ``crossings``

The bench's failures are status reads against the history (a value held
before a change 11.2 to 14.0 fabric cycles earlier for the two slowed
crossings, a value the core side had not held for the start acknowledge
pulse). Before this revision the first two of these passed at every period,
the third and fourth passed at 833.33 ps, and the fourth also at 888.89 ps.
At 833.33 and 888.89 ps the status acknowledge pulse changes no port in any of
the nine runs, since the status request then stays low for longer than a
fabric cycle. The start acceptance mutant changes no port at any period (see
the proof below). The same changes in the top's synthesized netlist fail the
bench at 888.89 and 784.31 ps, the acknowledge pulse at 784.31 ps alone.

Sign-off's drawn mutants and coverage, from ``signoff run ... --only
lock,design,bench,mutants,coverage`` at each level:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile before
     - Tile after
     - Top before
     - Top after
   * - mutants caught, of all and of control
     - 100%, 95%
     - 100%, 95%
     - 100%, 100%
     - 100%, 100%
   * - survivors
     - 1
     - 1 (the same)
     - 0
     - 0
   * - lines, branches covered
     - 100%, 100%
     - 100%, 100%
     - 99.75%, 99.25%
     - 99.75%, 99.25%
   * - mutants check's time in CI
     - 98 s (6 jobs)
     - 75 s (12 jobs)
     - 312 s (6 jobs)
     - 254 s (12 jobs)

Proofs
~~~~~~

``make proofs`` runs two proofs on the sources with abc pdr, and ``make
test-proofs`` shows each failing on a bad input.

.. list-table::
   :header-rows: 1

   * - Proof
     - Outcome
     - Bad input
   * - ``column_beat_unread``: from a reset in functional mode, the
       checker's total bank, the only reader of ``column_beat``, is not
       enabled while ``column_beat`` holds its reset value
     - proved in under a second. The mutant of that reset value is
       therefore equivalent outside scan, and no longer listed as unseen
     - ``column_valid`` without its reset: fails at step 1
   * - ``start_accept_reset``: a miter of the host with and without the
       acceptance's reset term, both clocks free, from reset: the bus
       responses and start pulses are equal in every cycle, and the pass's
       copy from each start pulse until ``start_ready`` is next high
     - proved in 4 min 17 s (run 56). That a pass reads the copy only
       inside that window is read from the sequencer, not proved
     - the start acknowledge pulse mutant in place of this one: fails at
       step 17 in 32 s
   * - ``stall_after_scale_write``: ``no_stall_after_scale_write`` on the
       top's sources with the SRAMs and the fabric side cut free, which
       would show the tile's survivor equivalent
     - undecided: four formulations ran 15 to 23 minutes each without an
       answer. It needs an invariant over the groups in flight from the
       sequencer through the tiles to the checker. ``make
       proof-stall-after-scale-write`` stands outside the sign-off run, and
       the survivor stays listed
     - a scale beat written during a pass: fails at step 113 in 71 s

CI
~~

The landing check (``make test``, 14 steps) took 19 min 36 s on a clean clone
of commit 63585ca, with the testbench step on 6 jobs as before, and 21 min 15 s
on a clean clone of 353e652 after the bench's fixes for the gate-level runs,
over the aim of 20 minutes. With that step on 12 jobs it took 18 min 52 s on a
clean clone of 5fdb574, 14 passed and 0 failed. CI runs the full
``crossings`` sweep in the top's sign-off bench and at 888.89 and 784.31 ps on
the sources and synthesized netlists, and the short sweep in the tile's
configuration. The final netlists at those periods, the sources at 833.33 ps
for the latency summary, and the proofs run only in ``make signoff``.

What stays unseen
~~~~~~~~~~~~~~~~~

- ``PENDING`` misses the specification's 12 fabric cycles (above). It is a
  listed miss of the design.
- While activation beats are written during a pass, their edges depend on
  the feeders' reads, which no port shows, so the checker bounds the
  acceptance edge there instead of knowing it.
- The bench never makes a clock edge coincide with the other clock's edge or
  with a reset pin's change, so the specification's rule for that case is
  not run. At 833.33 ps the two clocks keep almost the same phase through a
  run, which the other two periods walk.
- The checks bound to the handshakes, and so the two mutants that only they
  catch, run on the sources alone.
- A START write in the transfer right behind another START write is not run.

Release 1.3.2 at 1.2 GHz
------------------------

The patch of release 1.3.2 changes the bench with the design
(``eco/pending.patch``); the repository's ``tb/`` stays the bench of the
revision, which still builds and judges release 1.3.1. The patched bench was
written from the specification by a member who did not read the RTL.

- ``PENDING`` later than the read rule is a failure of its run
  (``BENCH FAIL ... PENDING still high N fabric edges after edge A+1``), no
  longer a printed miss, counted from edge A+1. The model states the rule
  once (``accept_fields_edge``, ``pending_low_edge``, ``pending_reset_edge``),
  and a read that shows ``PENDING`` once either reset holds the start
  handshake fails too.
- A tenth run, ``pending`` (``+test=pending +seed=10``), sweeps the START
  write over 8 fabric-cycle delays and 8 core-clock phases, then in steps of
  1/32 of a core period around the latest fall (70 cases), each from a
  fabric reset so that it repeats exactly, and repeats the worst case twice
  as the directed case. Each directed case writes a second ``START``, with
  its own width and shift, in the first transfer after a read shows
  ``PENDING`` low, which must run exactly once, checked at the output port.
  The workload run writes each of its starts that way too.
- The ``crossings`` run adds each reset alone and both, falling in each of
  the ten fabric cycles after edge A+1, with ``STATUS`` read in every
  transfer; the first read answered OKAY after the reset must show
  ``PENDING`` low. No case was unpredicted, and 2 to 6 of the 10 per kind
  had ``PENDING`` still high when the reset came, that is between the
  acceptance and the marked copy.

.. list-table:: Directed case of the ``pending`` run (the project's simulator and sign-off's agree at 833.33 ps)
   :header-rows: 1

   * - Period
     - START write ends before A
     - ``PENDING`` low at
     - From A+1
     - From A
   * - 888.89 ps
     - 2.890 core periods
     - 12th fabric edge after A+1 (13th after A)
     - 11.92 cycles
     - 12.46 cycles
   * - 833.33 ps
     - 2.016 core periods
     - 12th fabric edge after A+1
     - 11.49 cycles
     - 11.99 cycles
   * - 784.31 ps
     - 2.141 core periods
     - 12th fabric edge after A+1
     - 11.52 cycles
     - 11.99 cycles

The case at 888.89 ps is the one of review finding K1: counted from A it would
miss the 12 cycles, and from A+1 it meets them, as the copies of the same
case do (``FAULTED`` clear at 11.92 cycles from A+1).

.. list-table:: Where the patched bench runs
   :header-rows: 1

   * - Where
     - What runs
   * - sign-off of ``mxu_1200_pending``
     - the ten runs at 833.33 ps on the patched sources and on the patched
       synthesis and the change's final netlist, mutants drawn in the
       changed modules, coverage
   * - ``make pending-ratios-rtl`` (CI)
     - the ten runs at all three periods on the patched sources, with the
       checks bound to the handshakes and to the snapshot
   * - ``make pending-ratios-final``
     - the ten runs at all three periods on the change's final netlist
   * - ``make status-latency-pending``
     - the latency summary of those 60 runs, which must show no miss
   * - ``make test-status-latency-pending``
     - the summary of release 1.3.1's runs, which must fail on its
       ``PENDING`` misses alone (863, largest 26.0 from the earliest bound)
   * - ``make test-pending-mutants`` (CI)
     - the old ``PENDING`` term and six handshake mutants, each failing at
       its periods
   * - ``make pending-proofs`` (CI)
     - three proofs on the patched sources, each with a bad input

The old ``PENDING`` term is release 1.3.1's own RTL under the patched bench.
It fails 6 to 8 of the ten runs at each period (``PENDING still high 13
fabric edges after edge A+1``), the ``pending`` run at all three. Under the
patched bench the start acknowledge taken from the one-cycle accept fails
differently from before: with the four-phase handshake ``PENDING`` waits for
an acknowledge that has already fallen, and stays high.

Drawn mutants of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off draws the change's mutants in ``mxu_host_start``, ``mxu_host_status``,
``mxu_host`` and the top's own logic (``mutants.keep`` holds every other
module). 28 of 30 are caught (93.3%, at least 85) and 18 of 20 control
mutants (90%, at least 70). Sign-off's figure counts four survivors, since it
runs only the bench and on netlists too; each has a cover of the project's:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Observable
     - Cover
   * - 95, ``snapshot_load`` inverted
     - inside the crossing only: the snapshot and its mark change while the
       request is high, and every run passes with it, since a fresher copy
       is within the rule in a run without delays
     - ``tb/mxu_tb_snapshot_hold.sv``, added by the patch and bound in the
       sources' runs, asserts that the snapshot and its mark hold at each
       core edge at which the request was high; the hand mutant
       ``snapshot_load_inverted`` fails it at all three periods
   * - 94, the clear term of ``report_pending`` inverted
     - no: the flag then changes only between the edges that read it
     - ``report_loaded.sby`` proves that a start never arrives while the
       last snapshot's mark is loaded and that the mutant's flag equals the
       real one at every snapshot edge, for fabric-to-core ratios from 15/8
       to 17/8 at every phase and resets of the minimum lengths (72 s); it
       rests on ``start_ready_hold.sby``, which proves from the sequencer
       that ``start_ready`` stays low for 36 edges after a start (11 s)
   * - 9, ``head_group[15]`` stuck at 0 at the checker, and 11,
       ``fault_count[14]`` stuck at 0
     - no: a logged group number is at most 264 and a pass's fault count at
       most 269
     - ``group_bound.sby`` (k-induction, depth 32, 46 s), for every legal
       configuration; it assumes no stall while the sequencer prepares a
       pass, and that the checker takes each pixel's sum only from a valid
       queue head, which the RTL's ``release_needs_head`` asserts for the
       last pixel of each group and which a scratch run checked for every
       pixel (20,373 reads over the 30 runs of the sources), not proved

Each proof's bad input fails it: the start pulse held high (``report_loaded``,
a counterexample at step 71), ``start_ready`` taken from the registered busy
(step 2), and a group counted while a stall holds the last sum (step 28).
A miter of the original host against the mutant stayed undecided after two
formulations (over 12 and 13 minutes), and was replaced by the proof above.
The group proof's assumption that no stall comes while a pass is prepared is
not stated by the interface specification; in legal use the output stream is
empty by then.

Wide-memory derivative of release 1.3.2 at 1.2 GHz
--------------------------------------------------

Release 1.3.2's change is folded into the sources: the host's start handshake,
``report_wait`` and the status snapshot's mark stand in ``rtl/``, the model
and the testbench are the patched ones, and ``tb/`` equals the locked bench
with its ten runs. The weight buffer's two ``fakeram7_256x256`` change no
port and no handshake, and the bench names no SRAM. The figures below come
from run 62 of the run table (the working build of commit 2bc1a4e) and from
the landing checks on a clean checkout of that commit.

.. list-table:: The folded sources and the derivative's netlists
   :header-rows: 1

   * - Check
     - Result
   * - sign-off's bench, coverage and mutants of ``mxu_wide_1200`` at
       833.33 ps (the landing checks)
     - bench 14 of 14 items; 99.75% of lines and 99.26% of branches;
       30 of 30 drawn mutants caught (one more shown equivalent by the
       sign-off command, two set aside by its rule), 20 of 20 in control
   * - the bench at 833.33, 888.89 and 784.31 ps on the sources, the
       synthesized netlists and the final netlists (``make
       crossing-ratios``, ``crossing-ratios-final``)
     - 90 of 90 runs pass, the pending run among them
   * - status latency of those 90 runs (``make status-latency``)
     - ``PENDING`` at most 11.9 fabric cycles from edge A+1, the copies at
       most 12.0; no late ``PENDING`` read
   * - the old ``PENDING`` term, release 1.3.1's three host files under the
       folded bench (``tests/cases/pending_old_term.patch``)
     - fails at all three periods on the bench's line "PENDING still high
       ... after edge A+1"; the latency summary fails its runs on their
       late ``PENDING`` reads alone
   * - the five handshake mutants and ``snapshot_load_inverted`` on the
       sources
     - each fails at all three periods, the start acknowledge pulse now on
       a late ``PENDING``
   * - the three handshake mutants in the top's synthesized netlist
     - the start acknowledge pulse and the slow status crossing at all
       three periods, the status acknowledge pulse at 784.31 ps only
   * - proofs on the sources: ``column_beat_unread``,
       ``start_accept_reset``, ``report_loaded``, ``start_ready_hold``,
       ``group_bound``
     - all five proved; their six bad inputs fail on a failed assertion
   * - four-state run (``make xcheck``)
     - XCHECK PASS, 489 core and 261 fabric cycles
   * - scan shift through every chain of both levels (``make scan-shift``)
     - SCAN SHIFT PASS, 42 chains at the top and 4 in the tile

The drawn mutants of the folded sources leave no survivor, so the bound
snapshot check and the three proofs that covered release 1.3.2's survivors
stand as checks of their own rather than as the cover of a survivor. The
``group_bound`` proof keeps its premise, checked in simulation only, that the
checker takes each pixel's sum only from a valid queue head.

Load port's reset repair
------------------------

The load port's ``ld_ready`` is masked by the synchronized core reset, and
the bench checks every edge that a core reset holds and has an eleventh run,
``load_resets`` (``runs/load_port_reset.rst``). The figures below come from
run 73 (the working build) and run 74 (``make signoff`` on a clean checkout).

.. list-table:: The repaired sources and netlists
   :header-rows: 1

   * - Check
     - Result
   * - sign-off's bench, coverage and mutants of ``mxu_wide_1200`` at
       833.33 ps
     - bench 15 of 15 items, the eleven runs among them; 99.75% of lines
       and 99.26% of branches; 30 of 30 drawn mutants caught (one more
       shown equivalent, two set aside), 20 of 20 in control
   * - sign-off's gate-level runs on the synthesized and final netlists
     - 22 of 22 items, each run from three random starts and all ones
   * - the bench at 833.33, 888.89 and 784.31 ps on the sources, the
       synthesized netlists and the final netlists (``make
       crossing-ratios``, ``crossing-ratios-final``)
     - 99 of 99 runs pass
   * - status latency of those 99 runs (``make status-latency``)
     - ``PENDING`` at most 11.9 fabric cycles from edge A+1, the copies at
       most 12.0; no late ``PENDING`` read
   * - ``load_ready_unmasked``, the ready without the reset's mask
     - fails at all three periods on the held-edge check, in ``resets`` and
       ``load_resets``
   * - the other hand mutants on the sources and in the top's netlist, and
       the old ``PENDING`` term
     - each fails as before
   * - proofs on the sources and their bad inputs
     - all five proved, the six bad inputs fail
   * - four-state run (``make xcheck``)
     - XCHECK PASS, 489 core and 261 fabric cycles
   * - scan shift through every chain of both levels (``make scan-shift``)
     - SCAN SHIFT PASS, 42 chains at the top and 4 in the tile

Every run of the bench fails on the sources as released (61a2ee6): first on
``ld_ready`` unknown at the first held edge after power-up, then on the beat
accepted there. The ``crossings`` run with seeds 21 to 40 at the three
periods, run once and not kept, passes all 60 runs with the corrected status
model, against four failures before it.

Not run
-------

- The testbench does not use P = 3, since ``PIXELS`` is 4, and does not let
  ``PASSES`` wrap.
- Scan is tested only by ``make scan-shift``, which has no cell delays.
- The assertions are checked only in simulation. None is proved.
- The assertions bound to the start and status handshakes run only on the
  sources, since synthesis keeps none of the names that they read.
