Release 1.1 ECO: checker self-test on the routed top
====================================================

Release 1.1 adds the checker self-test as an ECO on the routed top of release
1.0 (``make eco-final``, sign-off configuration ``signoff/mxu_inject.toml``).
The tile, outline, pins, power grid and clock tree are those of 1.0. Runs 24
and 25 of the run table were made in the working tree on the layouts of
release 1.0 rebuilt at 8 threads, which equal those of run 23.

The patch
---------

The patch step (``flow/eco_patch.py``) compared the routed top of 1.0 with
the resynthesized patched RTL in 8,192 random lanes::

   eco patch: 48 changed inputs, 15 new registers, 136 cells copied, 0 removed

The 48 changed inputs are the D pins of ``u_checker.expected``. In every one
the new value is the old one inverted under the decoder's condition, so each
got one XOR or XNOR on its old input net, behind the 1.0 hold cells of that
path. The other 88 copied cells are the 6-to-48 decoder, the test-group flag's
next state and the core copy's reset term. The 15 new registers are the 7
snapshot flops, the 7 core copies and the test-group flag.

Run 24: the first complete ECO
------------------------------

The new flops were placed, like every other new cell, at the mean of the
cells that they share a net with, and then took the leaf clock net of the
nearest register of their clock. Sign-off failed on the clock slew, and the
flat timing on the core clock's spread::

   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 154.37 ps (at most 60), u_host.u_start.cfg_inject_bit[1]$_DFF_P_/CLK; 11 of 6558 pins over
   section skew: core_clk at 28643 registers and SRAM clock pins from 405.89 to 525.72 ps, spread 119.83 ps

The copy's clock gate has leaf nets only beside the host in the SRAM band,
while the data pulled six of the seven copies into the spine, about 150 µm
away. Their clock then ran that far from the leaf buffer. Every other check
that ran passed, mutants, gatesim, power, drop and DRC included. The mutant
check left one survivor, ``cfg_inject_bit[2]`` stuck at 1, which inverts bit
b | 4 instead of b (see `Open points`_).

Earlier attempts of the same stage, each stopped at placement or repair and
not counted as runs, had shown three more causes, each fixed in the script:

* Repair of the new nets without holds buffered 69 released nets and shifted
  5 released cells. Every released cell and every net that the patch leaves
  as it was is now held while repair runs, and a released cell that repair
  shifts goes back to its place before the new cells are legalized.
* With XOR2x1 gates, placed up to 60 µm from their flops where the spine had
  no free site nearer, 10 expected-sum bits missed setup by up to 29.6 ps
  after routing. The XORs are XOR2x2 now, and repair sizes and buffers the new
  logic for setup.
* The patch first copied the pixel select's last inverter with the new XNOR,
  which removed 98 released cells, 49 of them hold cells. The XOR on the old
  input net keeps them all.

Run 25: new flops beside the registers that share their clock
-------------------------------------------------------------

Each new flop now stands beside the nearest register that shares its clock
and takes that register's leaf net, scan enable and place in the chain, and
the other new cells are spread again around the flops. The copied fields now
run from the host to the spine on buffered nets: repair of the new logic put
133 buffers on 126 nets. The ECO stage::

   eco: 151 cells added, 15 of them flops with their own clock and scan, 0 nets removed
   eco: 90 endpoints of the patch, 14 delay cells

The whole sign-off of ``mxu_inject``, run with ``--record`` after the tile's
own sign-off in the same build, passed, and so did the project's own checks
on the ECO: flat timing at SS and FF, floorplan check, four-state check and
the scan shift through all 42 top chains, the new flops included::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 146 s
   PASS  slack        36 of 36 items passed, 126 s
   PASS  clocks       16 of 16 items passed, 412 s
   PASS  gatesim      16 of 16 items passed, 470 s
   PASS  ir           2 of 2 items passed, 660 s
   PASS  mutants      22 of 22 items passed, 710 s
   PASS  drc          3 of 3 items passed, 953 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS mxu_inject: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Run 25 against release 1.0 (run 23)
   :header-rows: 1

   * - Figure
     - 1.0 top
     - After the ECO
   * - setup, func, SS
     - +71.6 ps
     - +31.4 ps (``total_beat[3]`` to ``expected[37]``)
   * - hold, func, SS
     - +19.5 ps
     - +19.5 ps
   * - setup, func, FF
     - +258.1 ps
     - +255.6 ps
   * - hold, func, FF
     - +4.4 ps
     - +3.9 ps (``lnk_in_data[86]``, a released path)
   * - static drop, VDD and VSS
     - 1.229%, 1.176%
     - 1.230%, 1.178%
   * - power at TT under the workload
     - 134.69 mW
     - 134.72 mW
   * - cell area, top's own
     - 5,152.6 µm²
     - 5,189.3 µm²
   * - wire length
     - 444,096 µm
     - 455,740 µm
   * - core-clock spread across the hierarchy, SS and FF
     - 91.45 ps, 47.99 ps
     - 91.57 ps, 48.04 ps
   * - cells added, removed, resized, moved
     -
     - 298, 0, 0, 0
   * - nets rerouted
     -
     - 394

The 298 added cells are 15 flops, 136 copied gates, 133 repair buffers and
14 delay cells for hold, against the goal of at most 400. The setup slack
fell by 40 ps on the expected-sum register, where the XOR follows the 1.0
hold cells. The frozen check counts 394 rerouted nets.

.. figure:: ../doc/figures/mxu_inject_eco.png
   :width: 420

   The cells that the ECO added (green) between the host by the SRAM band and
   the spine, drawn by ``make eco-picture`` from run 25.

Open points
-----------

* The aimed part of the ``inject`` run, which plants a real error in group 0
  that cancels the inverted bit, was added after run 24's mutant survivor;
  see ``runs/verification.rst``.
* The patch's matching of nets by random values is not a proof by itself.
  The equivalence check of the ECO's sign-off proves the ECO's netlist equal
  to the resynthesized RTL.
* The 133 repair buffers on the copied fields' nets outnumber the logic that
  they drive. Registering ``INJECT_BIT`` beside the checker would have cut
  them, at six more flops and a change of the plan.
