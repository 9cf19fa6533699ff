Make signoff of the clock leaf buffers and undriven views, the top to GDS
=========================================================================

Runs: in the clone of runs/signoff_run_3.rst, pulled first to commit
7ed58aa and then to e063ec1, ``scripts/signoff.sh`` in three invocations
on one build folder, each going on from the stamps of the last:
``--through tile-views``, ``--through top-grt`` and ``--through top-gds``.
The tile's sources changed with the undriven views (commit 7ed58aa), so
the tile ran again from synthesis on eight threads; the top ran from
synthesis on eleven threads to global route and on thirteen from the
detailed route. The top's flow inputs are those of commit 843b746 (clock
leaf buffers); the commits after it up to e063ec1 change only the
hand-off script, records and documents.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - tile, synthesis to views
     - 22.4 min
     - the same routed tile as the build of commit 8484a71: its fast view
       written from this build is byte for byte the one written from that
       build's final database with the new constraints
   * - tile's GDS, sign-off and own checks
     - 716 s for sign-off
     - SIGNOFF PASS; stage table, fanout, floorplan, SLVT and scan shift
       pass
   * - top synthesis
     - 155 s
     - 103,307 cells
   * - top floorplan
     - 90 s
     - pass
   * - top placement
     - 1,146 s
     - setup +52.6 ps at SS with placement parasitics and an ideal clock,
       TNS 0, no slew or capacitance miss
   * - top tree step
     - 504 s
     - 68 leaf nets through 320 leaf buffers, 10,894 hold buffers, 1,081
       clock buffers; figures below
   * - top global route
     - 1,235 s
     - no overflow, 2.777 m of wire; two repair rounds, figures below

Tree step
---------

From the tree step's database with placement parasitics, functional mode,
one corner a session (the measuring script of runs/signoff_run_3.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS, TNS
     - -13.6 ps, -146.9 ps
     - +152.6 ps
     - +236.6 ps
   * - hold WNS, TNS
     - -6.2 ps, -6.2 ps
     - -10.4 ps, -11.5 ps
     - -16.6 ps, -51.9 ps
   * - core_clk register spread
     - 147.1 ps
     - 105.3 ps
     - 86.1 ps
   * - port registers, latest from the mean (limit 47.15 ps)
     - +27.7 ps, 0 over
     - +16.9 ps, 0 over
     - +10.8 ps, 0 over
   * - flip-flop clock pins over 60 ps of slew
     - 0, worst 59.2 ps
     - 0, worst 40.3 ps
     - 0, worst 31.5 ps

Global route
------------

From ``5_1_grt_repair.rpt``, worst slack and hold TNS in ps:

.. list-table::
   :header-rows: 1

   * - state
     - setup SS
     - hold SS
     - setup FF
     - hold FF (TNS)
   * - global routes
     - -84.3
     - -9.4
     - +225.6
     - -15.8 (-655.6)
   * - round 1, rerouted
     - -19.1
     - +15.4
     - +226.4
     - -7.0 (-7.0)
   * - round 2, rerouted
     - -11.1
     - +15.4
     - +228.6
     - +10.0 (0)

The repair at a 30% slew margin found 473 slew misses in its first round
and 38 in its second. The worst setup path left runs from
``u_bank_reader.g_slot[0].u_slot/base_upper_2[2]`` in row 3's register
branch to ``pick_3[20]`` in row 5's (-11.1 ps): the launching SDFHx1
drives 15 loads with 183 ps of slew (140 ps clock to output), and the
path crosses two tile rows through two wire buffers and two placement
buffers. With no overflow and setup within about 11 ps, the detailed
route was started; the route ECO stage after it repairs setup on the
routed parasitics.

Route ECO and the routed top
----------------------------

The route ECO stage was killed for memory in its detailed route
(runs/top_eco_2.rst), so make signoff stopped there. To read the routed
top before the ECO, a scratch copy of the build's results ran the flow's
fill, final report and GDS merge from the router's database (13 threads),
and ``signoff run signoff/compositor.toml`` judged it in two partial runs
in their own folders, ``--only slack,clocks,electrical,size`` and
``--only power,ir``. These are no sign-off, and the ECO's repair is not
in them.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size
     - passes; the pending row is removed
   * - slack
     - setup -58.1 ps in func at SS (77 of 76,385 endpoints), worst from
       ``u_bank_reader.g_slot[1]...kept_word[48]`` to
       ``u_window_trunk/g_window_slot[1].g_row[1].window_row[176]``; hold
       -27.3 ps at SS, -18.7 ps at TT and -26.0 ps at FF (30 endpoints),
       the same in both modes, worst from the port ``scan_in[38]`` to
       ``u_input_port/write_data[61]`` (scan input)
   * - electrical
     - slew over 320 ps on 7 pins at SS (worst 415.7 ps at
       ``u_window_trunk/feed_x0[41]``'s data input), 2 at TT, 1 at FF;
       capacitance and fanout pass
   * - power
     - passes (4 items), 564.3 mW on the workload
   * - ir
     - VDD 2.39% against 2.3%, 16.7 mV at
       ``u_input_fifo.g_bank[4].u_bank/u_regfile`` (8.5, 418.9 um) on the
       west edge (average 3.0 mV); VSS passes
   * - clocks
     - passes: port registers within 45.3 ps of their mean (47.15 ps
       allowed), clock slew at TT 51.1 ps at worst (60 ps allowed),
       clock skew 139.1 ps, latency 560.3 ps at SS; the pending row is
       removed

From the two runs' output::

   FAIL  clocks       16 of 17 items passed, 1795 s
         fail pending/*: nothing fails under the pending row compositor:clocks: remove the row
   OPEN  electrical   13 of 19 items passed, 671 s
         fail slew/func/SS: 7 pins over; worst u_window_trunk/feed_x0[41]$_DFF_P_/D 0.4157 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 673 s
         fail setup/func/SS: -0.058128 ns (at least 0), ...kept_word[48]$_DFF_P_/QN to ...window_row[176]$_DFF_P_/D; 77 of 76385 endpo...
         fail hold/func/FF: -0.025983 ns (at least 0), scan_in[38] to u_input_port/write_data[61]$_DFF_P_/SI; 30 of 76364 endpoints miss
   OPEN  ir           1 of 2 items passed, 1400 s
         fail drop/VDD: 2.39 % (at most 2.3), 16.7 mV at u_input_fifo.g_bank[4].u_bank/u_regfile (8.5, 418.944)
   figures: power_mw=564.26

The clocks and size lines read FAIL in the run itself, only because each
named a pending row with nothing under it; both rows are removed. The
clocks figures come from that run's ``report.json``: ``port_skew_ns``
0.0453, ``clock_slew_ps`` 51.1, ``clock_skew_ns`` 0.139.

``scripts/check_fanout.tcl`` on the same final database passes, at most
32 loads (the bank reader's shift selects).

The ECO's own repair on this database read +10.2 ps setup and +10.0 ps
hold with no slew miss before its reroute (runs/top_eco_2.rst). The
drop on VDD lies where the placement analysis put it (2.4% estimated in
runs/top_ir_3.rst).
