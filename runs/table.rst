Runs
====

Each row is one run of the layout flow that decided something, with the
record that tells why. Slacks are sign-off's (``slack``, worst of every mode
and corner) where a sign-off run was made, and otherwise the flow's own after the last
step that finished. Overflow is that of global routing against the tracks of each
layer, with the gcell edges over the router's 25% reserve in brackets. DRC is
the count of the router's violations after detailed routing. Area is the
placed cell area, macros included at the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (µm²)
     - Record
   * - 1
     - tile
     - final, GDS, views
     - +43.8
     - 0
     - +8.7
     - 0
     - 0
     - 2,404
     - :doc:`tile_scan_enable_slew`
   * - 2
     - tile
     - final, GDS, views
     - +39.5
     - 0
     - +8.6
     - 0
     - 0
     - 2,400
     - :doc:`tile_scan_enable_slew`
   * - 3
     - top
     - repair after the tree (failed setup)
     - −354
     - −1,681,292
     - +1.5
     -
     -
     - 47,555
     - :doc:`tile_scan_enable_slew`
   * - 4
     - top
     - final, GDS
     - +36.3
     - 0
     - +3.2
     - 0 (43)
     - 0
     - 47,499
     - :doc:`top_port_buffers`
   * - 5
     - top
     - final, GDS, flat timing
     - +31.9
     - 0
     - +5.8
     - 0 (43)
     - 0
     - 47,553
     - :doc:`top_port_buffers`, :doc:`top_sram_clock`, :doc:`flat_timing`
   * - 6
     - top
     - global route (failed)
     - +10.6
     - 0
     - +6.9
     - 738 (over the reserve)
     -
     - 47,045
     - :doc:`top_channel_repeaters`
   * - 7
     - tile
     - final, GDS, views
     - +39.1
     - 0
     - +8.7
     - 0
     - 0
     - 2,385
     - :doc:`top_channel_repeaters`
   * - 8
     - top
     - final, GDS, flat timing
     - +54.4
     - 0
     - +6.6
     - 0 (12)
     - 0
     - 47,222
     - :doc:`top_channel_repeaters`, :doc:`flat_timing`
   * - 9
     - top
     - global route (failed)
     - +38.4
     - 0
     -
     - 434 nets across 502 tracks
     -
     -
     - :doc:`top_channel_repeaters`, :doc:`top_ir_drop`
   * - 10
     - top
     - global route (failed)
     - +37.4
     - 0
     - +6.9
     - 543 nets across 502 tracks
     -
     - 46,931
     - :doc:`top_channel_repeaters`
   * - 11
     - top
     - final, GDS, flat timing
     - +43.7
     - 0
     - +3.9
     - 0 (15)
     - 0
     - 47,181
     - :doc:`top_channel_repeaters`, :doc:`top_ir_drop`, :doc:`flat_timing`
   * - 12
     - top
     - final, GDS, flat timing
     - +43.1
     - 0
     - +5.2
     - 0 (33)
     - 0
     - 47,181
     - :doc:`top_sram_clock`, :doc:`top_ir_drop`
   * - 13
     - top
     - final, GDS, flat timing
     - +24.7
     - 0
     - +5.9
     - 0 (114)
     - 0
     - 47,225
     - :doc:`top_sram_clock`
   * - 14
     - top
     - final, GDS, flat timing
     - +50.7
     - 0
     - +5.9
     - 0 (15)
     - 0
     - 47,226
     - :doc:`top_sram_clock`, :doc:`top_ir_drop`, :doc:`flat_timing`
   * - 15
     - tile, top
     - sign-off, SIGNOFF PASS at both levels
     - +39.1, +50.7
     - 0
     - +8.7, +5.9
     - 0, 0 (15)
     - 0, 0
     - 2,362, 47,226
     - :doc:`signoff`, :doc:`verification`
   * - 16
     - top
     - clock tree variants, each routed to its final layout
     - +35 to +64
     - 0
     - +5.2 to +8.1
     - 0
     - 0
     - 46,861 to 47,410
     - :doc:`top_hold_cells`
   * - 17
     - tile, top
     - final, GDS, flat timing; sign-off of slack, clocks, electrical and
       drop
     - +39.0, +43.6
     - 0
     - +11.2, +6.6
     - 0, 0
     - 0, 0
     - 2,354, 47,047
     - :doc:`top_hold_cells`, :doc:`top_ir_drop`: spread 112.5 ps at SS,
       VSS drop 1.74%
   * - 18
     - top
     - final, flat timing, drop
     - +47.8
     - 0
     - +6.0
     - 0
     - 0
     - 47,027
     - :doc:`top_hold_cells`, :doc:`top_ir_drop`: spread 82.9 ps, VSS drop
       1.65%
   * - 19
     - top
     - final, drop
     - +45.8
     - 0
     - +6.8
     - 0 (1)
     - 0
     - 47,029
     - :doc:`top_ir_drop`: VSS drop 1.71%
   * - 20
     - top
     - final, drop
     - +64.6
     - 0
     - +5.4
     - 0 (6)
     - 0
     - 46,990
     - :doc:`top_ir_drop`: VDD 1.23%, VSS 1.18%
   * - 21
     - top
     - final
     - +58.0
     - 0
     - +6.2
     - 0 (17)
     - 0
     - 47,106
     - :doc:`top_ir_drop`: 5,405 hold cells, left out
   * - 22
     - tile, top
     - sign-off of the working tree of bbcce6e to 53a355b, SIGNOFF PASS at
       both levels with ``--record``
     - +39.0, +71.6
     - 0
     - +11.2, +4.4
     - 0, 0 (6)
     - 0, 0
     - 2,331, 46,990
     - :doc:`top_hold_cells`, :doc:`top_ir_drop`, :doc:`flat_timing`
   * - 23
     - tile, top
     - ``make signoff`` and ``make handoff`` on a clean checkout of 4440d4d
       (release 1.0), SIGNOFF PASS at both levels
     - +39.0, +71.6
     - 0
     - +11.2, +4.4
     - 0, 0 (6)
     - 0, 0
     - 2,331, 46,990
     - :doc:`release`, :doc:`flat_timing`, :doc:`top_hold_cells`
   * - 24
     - top, ECO
     - release 1.1 ECO on the 1.0 top, new flops placed by their data;
       sign-off FAIL on clock slew (154 ps at the moved copies), flat timing
       spread 119.8 ps
     - +37.6
     - 0
     - +3.8
     - not given (incremental)
     - 0
     - 47,023
     - :doc:`eco_inject`
   * - 25
     - top, ECO
     - new flops beside the registers that share their clock; SIGNOFF PASS
       for ``mxu_inject`` with ``--record``, the project's checks on the ECO
       passed
     - +31.4
     - 0
     - +3.9
     - not given (incremental)
     - 0
     - 47,026
     - :doc:`eco_inject`
   * - 26
     - tile, top, ECO
     - ``make signoff`` and ``make handoff`` on a clean checkout of 937af92
       (release 1.1) beside the locked limits, SIGNOFF PASS for
       ``mxu_tile``, ``mxu`` and ``mxu_inject``
     - +39.0, +71.6, +31.4
     - 0
     - +11.2, +4.4, +3.9
     - 0, 0 (6), not given
     - 0, 0, 0
     - 2,331, 46,990, 47,026
     - :doc:`release`, :doc:`eco_inject`
   * - 27
     - top
     - the folded sources on the flow of release 1.1; final
     - +67.2
     - 0
     - +6.1
     - not read
     - 0
     - 46,784
     - :doc:`top_respin`
   * - 28
     - top
     - placement keeps none of its buffering; stopped at global routing on setup
     - −7.9
     - not read
     - not read
     - not read
     - not read
     - not read
     - :doc:`top_respin`
   * - 29
     - top
     - the link's stages at thirds; final
     - +52.3
     - 0
     - +5.0
     - not read
     - 0
     - 46,958
     - :doc:`top_respin`
   * - 30
     - top
     - the load port's and the link's entry registers clocked 30 ps early; final
     - +43.4
     - 0
     - +7.6
     - not read
     - 0
     - 46,828
     - :doc:`top_respin`
   * - 31
     - top
     - hold margin 2 ps at global routing; final
     - +66.8
     - 0
     - +6.8
     - not read
     - 0
     - 46,776
     - :doc:`top_respin`
   * - 32
     - top
     - hold repair pads only the ends under its 5 ps margin; final
     - +48.4
     - 0
     - +0.4
     - not read
     - 0
     - 46,641
     - :doc:`top_respin`
   * - 33
     - top
     - as run 32, 10 ps margin; final
     - +46.0
     - 0
     - +4.4
     - not read
     - 0
     - 46,660
     - :doc:`top_respin`
   * - 34
     - top
     - as run 33, setup repair aims at 70 ps; final; sign-off slack only
     - +100.2
     - 0
     - +3.5
     - not read
     - 0
     - 46,667
     - :doc:`top_respin`
   * - 35
     - top
     - placement keeps only its later timing pass's buffering; final
     - +75.5
     - 0
     - +3.2
     - not read
     - 0
     - not read
     - :doc:`top_respin`
   * - 36
     - top, tile
     - pins copied from release 1.1, spare cells, hold margins 15, 14 and 12 ps; final; a clean checkout of 8281eb9 gave SIGNOFF PASS for the tile and stopped on the top's pending list
     - +44.5, +34.7, +84.9
     - 0
     - +10.2, +7.9, +5.9
     - not read
     - 0
     - 46,773 (12 ps)
     - :doc:`top_respin`
   * - 37
     - top
     - signal wires estimated as M6 and M7; final
     - +76.8
     - 0
     - +9.2
     - not read
     - 0
     - 46,492
     - :doc:`top_respin`
   * - 38
     - top
     - signal wires estimated as M7; final, with the scan reorder's tail search extended
     - +103.7
     - 0
     - +5.9
     - not read
     - 0
     - 46,462
     - :doc:`top_respin`
   * - 39
     - top
     - M6 and M7 with the link's stages at thirds; sign-off FAIL on hold at FF (two scan inputs), levels and record
     - +102.3
     - 0
     - −1.8
     - not read
     - 0
     - 46,483
     - :doc:`top_respin`
   * - 40
     - top
     - repair priced for area, slack given to area, all buffer sizes, a fanout limit of 40; final
     - +80.7 to +100.7
     - 0
     - +2.8 to +9.0
     - not read
     - 0
     - about 46,500
     - :doc:`top_respin`
   * - 41
     - top
     - run 39 with a last hold repair on sign-off's extraction; sign-off slack, then every check with ``--record``
     - +102.3
     - 0
     - +9.3
     - not read
     - 0
     - 46,483
     - :doc:`top_respin`
   * - 42
     - tile, top
     - ``make signoff`` and ``make handoff`` on a clean checkout of 39baf6c
       (release 1.2) beside the locked limits, SIGNOFF PASS for
       ``mxu_tile`` and ``mxu``
     - +39.0, +102.3
     - 0
     - +11.2, +9.3
     - 0, not read
     - 0, 0
     - 2,331, 46,483
     - :doc:`release`, :doc:`top_respin`
   * - 43
     - top (1.3)
     - the metal-only stage on run 42's top, the five changed registers merged at their inputs by AO22 and XOR2 spares; flow's final timing
     - +48.2 (``hresp``, flow's extraction)
     - 0
     - +8.2
     - not read
     - 0 after the read-back's mend
     - 46,483
     - :doc:`eco_version`
   * - 44
     - top (1.3)
     - ``hreadyout`` and ``hresp`` mended on the error decode and ``hrdata[8]`` one gate ahead; routed against held wiring without its patches, read back with 390 markers
     - not timed
     - not timed
     - not timed
     - not read
     - 390
     - 46,483
     - :doc:`eco_version`
   * - 45
     - top (1.3)
     - patches held, the read-back's mend (7 markers, 0 left), ``make version-final``; sign-off of ``mxu_version`` with ``--record``, SIGNOFF PASS
     - +102.3
     - 0
     - +9.3
     - not read
     - 0
     - 46,483
     - :doc:`eco_version`
   * - 46
     - tile, top (1.2), top (1.3)
     - ``make signoff`` and ``make handoff`` on a clean checkout of 09b5652
       (release 1.3) beside the locked limits, SIGNOFF PASS for
       ``mxu_tile``, ``mxu`` and ``mxu_version``
     - +39.0, +102.3, +102.3
     - 0
     - +11.2, +9.3, +9.3
     - 0, not read, not read
     - 0, 0, 0
     - 2,331, 46,483, 46,483
     - :doc:`release`, :doc:`eco_version`
   * - 47
     - tile (1.2 GHz)
     - synthesis at 833.33 ps, the 1.125 GHz grade's outline as a fixed
       input, pins placed by the flow; final, sign-off with every check
       passed but the record
     - +32.8
     - 0
     - +10.4
     - 0 (13)
     - 0
     - 2,381
     - :doc:`grade_1200`
   * - 48
     - top (1.2 GHz)
     - on run 47's tile, repair aiming at 70 ps; stopped at global routing
     - +22.9 (flow's, ``out_ready`` to the skid buffer's clock gate)
     - 0
     - +12.0
     - not read
     - not run
     - not read
     - :doc:`grade_1200`
   * - 49
     - tile (1.2 GHz)
     - release 1.0's pins kept; final, sign-off with ``--record``, SIGNOFF
       PASS
     - +34.4
     - 0
     - +10.3
     - 0 (1)
     - 0
     - 2,391
     - :doc:`grade_1200`
   * - 50
     - top (1.2 GHz)
     - on run 49's tile, repair aiming at 25 ps; final after the last hold
       repair on sign-off's extraction; sign-off reading the tiles at run
       47's power, every check passed but ``levels`` and the record
     - +41.9
     - 0
     - +4.2
     - 0 (52)
     - 0
     - 46,505
     - :doc:`grade_1200`
   * - 51
     - top (1.2 GHz)
     - run 50's layout signed off with the tiles at run 49's 8.49 mW and
       ``--record``, SIGNOFF PASS
     - +41.9
     - 0
     - +4.2
     - 0 (52)
     - 0
     - 46,505
     - :doc:`grade_1200`
   * - 52
     - tile, top (1.2 GHz)
     - ``make signoff`` and ``make handoff`` on a clean checkout of 04a069b
       (release 1.3 at 1.2 GHz) beside the locked limits, SIGNOFF PASS for
       ``mxu_tile_1200`` and ``mxu_1200``
     - +34.4, +41.9
     - 0
     - +10.3, +4.2
     - 0 (1), 0 (52)
     - 0, 0
     - 2,391, 46,505
     - :doc:`release`, :doc:`grade_1200`
   * - 53
     - tile (1.2 GHz, release 1.3.1)
     - final, GDS, views; synthesis and layout priced for the workload's
       power, threshold recovery, the tree balanced and brought back to run
       49's insertion delay; SIGNOFF PASS, recorded
     - +21.6
     - 0
     - +11.2
     - 0 (7)
     - 0
     - 2,337
     - :doc:`power_recovery`
   * - 54
     - top (1.2 GHz, release 1.3.1)
     - run 50's layout, rebuilt byte for byte on run 49's views, with run
       53's tile inside; SIGNOFF PASS, recorded
     - +32.5
     - 0
     - +4.2
     - 0 (52)
     - 0
     - 46,505
     - :doc:`power_recovery`
   * - 55
     - tile, top (1.2 GHz, release 1.3.1)
     - ``make signoff`` and ``make handoff`` on a clean checkout of 0e1811f
       (release 1.3.1 at 1.2 GHz) beside the locked limits, SIGNOFF PASS for
       ``mxu_tile_1200`` and ``mxu_1200``
     - +21.6, +32.5
     - 0
     - +11.2, +4.2
     - 0 (7), 0 (52)
     - 0, 0
     - 2,337, 46,505
     - :doc:`release`, :doc:`power_recovery`
   * - 56
     - tile, top (1.2 GHz, release 1.3.1, testbench revision)
     - ``make signoff`` and ``make handoff`` on a clean checkout of 18a47ae
       beside the locked limits, SIGNOFF PASS for ``mxu_tile_1200`` and
       ``mxu_1200`` with the revised testbench; ``make status-latency``
       fails on the listed ``PENDING`` miss
     - +21.6, +32.5
     - 0
     - +11.2, +4.2
     - 0 (7), 0 (52)
     - 0, 0
     - 2,337, 46,505
     - :doc:`release`, :doc:`verification`
   * - 57
     - top (1.2 GHz, release 1.3.2, first mapping)
     - the metal-only stage on the top of run 56: edit, proofs, route and
       final step; sign-off of ``mxu_1200_pending`` failed on the frozen
       layers V4 to M6 (four inputs taken from nets on M4 to M6) and the
       flow's final timing missed a tile's scan output by 10.7 ps on the
       tile's release views
     - -10.7 (flow)
     - -13.5 (flow)
     - +0.6 (flow)
     - 
     - 0
     - 46,505
     - :doc:`eco_pending`
   * - 58
     - top (1.2 GHz, release 1.3.2)
     - the metal-only stage with the second mapping, on the top of run 56:
       SIGNOFF PASS for ``mxu_1200_pending`` (recorded with ``--record``),
       0 cells added, removed, moved or resized, 26 nets rerouted
     - +32.5
     - 0
     - +4.2
     - 
     - 0
     - 46,505
     - :doc:`eco_pending`
   * - 59
     - tile, top, changed top (1.2 GHz, release 1.3.2)
     - ``make signoff`` and ``make handoff`` on a clean checkout of 615366b
       beside the locked limits, SIGNOFF PASS for ``mxu_tile_1200``,
       ``mxu_1200`` and ``mxu_1200_pending``, every project check passing
     - +21.6, +32.5, +32.5
     - 0
     - +11.2, +4.2, +4.2
     - 0 (7), 0 (52), 
     - 0, 0, 0
     - 2,337, 46,505, 46,505
     - :doc:`release`, :doc:`eco_pending`
   * - 60
     - top (1.2 GHz, wide-memory derivative)
     - first layout of ``mxu_wide_1200`` to GDS, the read registers left to
       the placer, and its first sign-off: SIGNOFF FAIL on ``frozen`` (the
       start's 256x128 not named), ``levels`` (the tile's report older than
       the fold) and ``record``, every layout check passing
     - +53.9
     - 0
     - +5.6
     - 0 (16)
     - 0
     - 46,422
     - :doc:`wide_memory`
   * - 61
     - top (1.2 GHz, wide-memory derivative)
     - final, the read registers held in a 6 µm strip beside the read
       outputs: 33,539 own cells and 1,279 buffers between the read and spine
       registers, not taken
     - +57.0 (flow)
     - 0
     - +7.4 (flow)
     - 0 (19)
     - 0
     - 46,569
     - :doc:`wide_memory`
   * - 62
     - tile, top (1.2 GHz, wide-memory derivative)
     - the working build of 2bc1a4e (the layout of run 60) with every project
       check and its bad inputs, SIGNOFF PASS for ``mxu_tile_1200`` and
       ``mxu_wide_1200`` (recorded with ``--record``)
     - +21.6, +53.9
     - 0
     - +11.2, +5.6
     - 0 (7), 0 (16)
     - 0, 0
     - 2,337, 46,422
     - :doc:`wide_memory`
   * - 63
     - tile, top (1.2 GHz, wide-memory derivative)
     - ``make signoff`` and ``make handoff`` on a clean checkout of 5f1d28a
       beside the locked limits, SIGNOFF PASS for ``mxu_tile_1200`` and
       ``mxu_wide_1200``, every project check passing; the top byte for byte
       run 62's, the tile run 56's
     - +21.6, +53.9
     - 0
     - +11.2, +5.6
     - 0 (7), 0 (16)
     - 0, 0
     - 2,337, 46,422
     - :doc:`release`, :doc:`wide_memory`
   * - 64
     - top (1.2 GHz, wide-memory derivative)
     - final, sign-off's timing and power alone (``--only``); the repair
       buffers taken out after global routing where setup keeps 40 ps and
       hold its 12 ps margin
     - +44.1
     - 0
     - +4.45
     - 0 (40)
     - 0
     - 46,189
     - :doc:`area_recovery`
   * - 65
     - top (1.2 GHz, wide-memory derivative)
     - final (flow); setup margin 15 ps after the tree and global routing,
       no recovery
     - +28.0 (flow)
     - 0
     - +8.0 (flow)
     - 0 (16)
     - 0
     - 46,645
     - :doc:`area_recovery`
   * - 66
     - top (1.2 GHz, wide-memory derivative)
     - global route (flow); SRAM clock lead 50 ps, no recovery
     - +29.5 (flow)
     - 0
     - +12.1 (flow)
     - 0 (19)
     - not routed
     - not read
     - :doc:`area_recovery`
   * - 67
     - top (1.2 GHz, wide-memory derivative)
     - global route; the read registers' gate to follow the spine
       registers', which inserted no buffer (2,534 hold cells to global
       routing, 2,549 in run 62)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - :doc:`area_recovery`
   * - 68
     - top (1.2 GHz, wide-memory derivative)
     - routed, stopped by the flow's hold check; recovery keeping 20 ps
     - +15.6 (flow)
     - 0
     - -1.3 (flow)
     - not read
     - 0
     - 46,183
     - :doc:`area_recovery`
   * - 69
     - tile, top (1.2 GHz, wide-memory derivative, area recovery)
     - ``make signoff`` on a clean checkout of 0a01fc5 beside the locked
       limits: every project check with its bad inputs, SIGNOFF PASS for
       ``mxu_tile_1200``; the top byte for byte run 64's, the tile run 56's;
       the top's sign-off failed the record check alone (cell area
       4,393.9 against the 4,838.1 recorded before run 64's record)
     - +21.6, +44.1
     - 0
     - +11.2, +4.45
     - 0 (7), 0 (40)
     - 0, 0
     - 2,337, 46,189
     - :doc:`area_recovery`
   * - 70
     - tile, top (1.2 GHz, wide-memory derivative, area recovery)
     - ``make signoff`` and ``make handoff`` on a clean checkout of 7599ed7
       beside the locked limits, SIGNOFF PASS for ``mxu_tile_1200`` and
       ``mxu_wide_1200`` with the lock and the record compared, exit 0
       (51.4 and 1.3 minutes); the top byte for byte run 64's, the tile run
       56's
     - +21.6, +44.1
     - 0
     - +11.2, +4.45
     - 0 (7), 0 (40)
     - 0, 0
     - 2,337, 46,189
     - :doc:`release`, :doc:`area_recovery`
   * - 71
     - tile, top (1.2 GHz, wide-memory derivative, area recovery)
     - ``make signoff`` and ``make handoff`` on a clean checkout of 61a2ee6
       (the release commit) beside the locked limits, SIGNOFF PASS for
       ``mxu_tile_1200`` and ``mxu_wide_1200`` with the lock and the record
       compared, exit 0 (50.9 and 1.3 minutes); the top byte for byte run
       70's, the tile run 56's, the manifest naming the revision
     - +21.6, +44.1
     - 0
     - +11.2, +4.45
     - 0 (7), 0 (40)
     - 0, 0
     - 2,337, 46,189
     - :doc:`release`, :doc:`area_recovery`
   * - 72
     - top (1.2 GHz, wide-memory derivative, load port's reset repaired)
     - routed, read with the flow's own extraction (failed hold at
       ``u_tile_port_3.wt_data[5]/SI``, 19.2 ps lost from the routes'
       estimate)
     - +47.1
     - 0
     - −0.46
     - 0 (1)
     - 0
     - 46,112
     - :doc:`load_port_reset`
   * - 73
     - top (1.2 GHz, wide-memory derivative, load port's reset repaired)
     - final, GDS; hold judged after the routed hold repair (2 delay
       cells); SIGNOFF PASS in the working build with ``--record``, every
       project check passing
     - +49.2
     - 0
     - +5.41
     - 0 (1)
     - 0
     - 46,112
     - :doc:`load_port_reset`
   * - 74
     - tile, top (1.2 GHz, wide-memory derivative, load port's reset
       repaired)
     - ``make signoff`` and ``make handoff`` on a clean checkout of 040c89b
       (the release commit) beside the locked limits, SIGNOFF PASS for
       ``mxu_tile_1200`` and ``mxu_wide_1200`` with the lock and the record
       compared, exit 0 (74.4 and 2.0 minutes); the top byte for byte run
       73's, the tile release 1.3.1's
     - +21.6, +49.2
     - 0
     - +11.2, +5.41
     - 0 (7), 0 (1)
     - 0, 0
     - 2,337, 46,112
     - :doc:`release`, :doc:`load_port_reset`
