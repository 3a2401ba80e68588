Runs
====

One row for each run that decided something. Slack is setup at SS with
placement parasitics and ideal clocks unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - `first_synthesis <first_synthesis.rst>`_
     - synthesis, TAPS 5, 7 and 9
     - estimate met
     - 0
     - not run
     - not run
     - not run
     - 46,734 cells at TAPS = 7
   * - `first_placement <first_placement.rst>`_
     - detailed placement, TAPS = 7
     - +48.2 (clk_fast)
     - 0
     - not run
     - 44 gcell edges, all with free tracks
     - not run
     - 51,882 cells, 7,087 um2; die 185.7 x 142.8 um
   * - `second_placement <second_placement.rst>`_
     - detailed placement, TAPS = 7
     - -6.4 (clk_fast, 1 endpoint)
     - -6.4
     - not run
     - not run
     - not run
     - 51,301 cells, 7,043 um2; die 185.7 x 142.8 um
   * - `first_route <first_route.rst>`_
     - GDS and sign-off, TAPS = 7
     - +93.6 (SS, sign-off)
     - 0
     - -6.2 at FF in scan shift (6 endpoints); +5.8 in function
     - none (13 gcell edges at the adjusted capacity, all with free tracks)
     - 0 (router), 0 beyond the stock classes (deck)
     - 56,506 placed cells, 7,544 um2; die 185.7 x 142.8 um
   * - `second_route <second_route.rst>`_
     - sign-off, SIGNOFF PASS, TAPS = 7
     - +85.4 (SS, sign-off)
     - 0
     - +11.3 at FF in function, +9.6 in scan shift
     - none (15 gcell edges at the adjusted capacity, all with free tracks)
     - 0 (router), 0 beyond the stock classes (deck)
     - 59,029 placed cells, 7,817 um2; die 185.7 x 142.8 um
   * - `final_route <final_route.rst>`_ (``9566e06``)
     - sign-off, SIGNOFF FAIL, frozen RTL
     - +73.5 (SS, sign-off)
     - 0
     - -2.3 at FF in scan shift (1 endpoint, a scan input)
     - none (20 gcell edges at the adjusted capacity, none short of tracks)
     - 0 (router), 0 beyond the stock classes (deck)
     - 7,916 um2 of cells; die 185.0 x 142.3 um
   * - `final_route <final_route.rst>`_ (``41bd8f9``)
     - sign-off, SIGNOFF PASS, frozen RTL
     - +73.4 (SS, sign-off)
     - 0
     - +14.5 at FF in function, +8.8 in scan shift
     - none (the same global route)
     - 0 (router), 0 beyond the stock classes (deck)
     - 61,184 placed cells, 7,998 um2; die 185.0 x 142.3 um
   * - `final_route <final_route.rst>`_ (``aaf1f96``)
     - sign-off, SIGNOFF PASS, stronger config run
     - +73.4 (SS, sign-off)
     - 0
     - +14.5 at FF in function, +8.8 in scan shift
     - none (the same global route)
     - 0 (router), 0 beyond the stock classes (deck)
     - 61,184 placed cells, 7,998 um2; die 185.0 x 142.3 um
   * - `closure <closure.rst>`_ (``7492d55``, trial)
     - GDS, crossing report, gate enables registered
     - +75.0 (SS, ECO's extraction)
     - 0
     - +10.5 at FF in function, +10.9 in scan shift (ECO's extraction)
     - not read
     - not run
     - 59,865 placed cells; die 185.0 x 142.3 um, fixed
   * - `closure <closure.rst>`_ (hold margin 5 ps, trial)
     - GDS, ECO
     - +114.2 (SS, ECO's extraction)
     - 0
     - +10.5 at FF in function, +10.0 in scan shift (ECO's extraction)
     - not read
     - not run
     - 59,857 placed cells; die 185.0 x 142.3 um
   * - `closure <closure.rst>`_ (``d42927d``)
     - sign-off, SIGNOFF PASS, every own check passing
     - +85.2 (SS, sign-off)
     - 0
     - +15.0 at FF in function, +4.2 in scan shift
     - none short of tracks (38 gcell edges one over the adjusted capacity)
     - 0 (router), 0 beyond the stock classes (deck)
     - 59,865 placed cells, 7,822 um2; die 185.0 x 142.3 um
   * - `release <release.rst>`_ (``d98a9a0``)
     - release 1.0: SIGNOFF PASS, also with --release, every own check and the hand-off passing
     - +85.2 (SS, sign-off)
     - 0
     - +15.0 at FF in function, +4.2 in scan shift
     - none short of tracks (the closure run's layout, to the byte)
     - 0 (router), 0 beyond the stock classes (deck)
     - 59,865 placed cells, 7,822 um2; die 185.0 x 142.3 um
   * - `hold_recovery <hold_recovery.rst>`_ (trials)
     - GDS, ECO, hold buffers by endpoint class
     - +67.3 and +41.8 (SS, ECO's extraction)
     - 0
     - 4,003 and 1,965 hold buffers (with a shift-mode exception later taken out)
     - not read
     - not run
     - 53,675 and 52,353 placed cells
   * - `hold_recovery <hold_recovery.rst>`_ (``9f2734d``)
     - sign-off, SIGNOFF FAIL: equiv and rtl (283 registers changed by the chain reordering), power and ir (workload failed on the final netlist)
     - not read
     - not read
     - not read
     - not read
     - not read
     - 53,267 placed cells
   * - `hold_recovery <hold_recovery.rst>`_ (``84e86f0``)
     - closure of release 1.1: SIGNOFF PASS, every own check passing
     - +73.4 (SS, sign-off)
     - 0
     - +15.3 at FF in function and in scan shift; 2,856 hold buffers
     - none short of tracks (22 gcell edges one over the adjusted capacity)
     - 0 (router), 0 beyond the stock classes (deck)
     - 53,479 placed cells, 7,306 um2; die 185.0 x 142.3 um
   * - `release_1_1 <release_1_1.rst>`_ (``818aa23``)
     - release 1.1: SIGNOFF PASS, also with --release, every own check and the hand-off passing
     - +73.4 (SS, sign-off)
     - 0
     - +15.3 at FF in function and in scan shift; 2,856 hold buffers
     - none short of tracks (the closure run's layout, to the byte)
     - 0 (router), 0 beyond the stock classes (deck)
     - 53,479 placed cells, 7,306 um2; die 185.0 x 142.3 um
   * - `power_grid <power_grid.rst>`_ (trials)
     - three grids, each built on release 1.1's routed layout and taken through global route on its own placement; four runs to GDS for the tree on the new placement
     - +71.3 to +85.9 (SS, the ECO's extraction)
     - 0
     - 3,135 to 4,165 hold buffers; the clock report failed on the port registers (30.9 and 33.5 ps), the clk_cap skew (80.5 ps) or scan_clk in shift (80.7 and 109.9 ps) before the last change
     - 75, 28 and 53 congested edges at first; at most 34 tracks over at the end, all with free tracks
     - 0 (router)
     - 53,392 to 55,238 placed cells
   * - `release_1_2 <release_1_2.rst>`_ (``5ab30b0``)
     - release 1.2: SIGNOFF PASS in ``make signoff`` and with --release, every own check and the hand-off passing
     - +77.8 (SS, sign-off)
     - 0
     - +14.2 at FF in function and in scan shift; 3,469 hold buffers
     - none short of tracks (30 gcell edges one over the adjusted capacity)
     - 0 (router), 0 beyond the stock classes (deck)
     - 54,140 placed cells, 7,339 um2; die 185.0 x 142.3 um; static drop 0.53% VDD, 0.50% VSS
   * - `views_1_3 <views_1_3.rst>`_ (views work)
     - the views against flat timing at every port on release 1.2's layout and on two new layouts; trials of eight instances with the top's wires, flat and through the views
     - +75.0 and +91.9 (SS, sign-off, the two new layouts)
     - 0
     - +14.4 and +14.9 at FF; release 1.2's views 4.3 ps optimistic in hold at two scan inputs, the first new layout's 4.1 ps at the east outputs with the top's wires
     - none (the trial's top: no overflow in one row, overflow in two rows of four)
     - 0 (router)
     - 53,809 placed cells on the release layout
   * - `release_1_3 <release_1_3.rst>`_ (``3e66285``)
     - release 1.3: SIGNOFF PASS in ``make signoff`` and with --release, every own check and the hand-off passing
     - +91.9 (SS, sign-off)
     - 0
     - +14.9 at FF in function and in scan shift; 3,480 hold buffers
     - none short of tracks (44 gcell edges one over the adjusted capacity)
     - 0 (router), 0 beyond the stock classes (deck)
     - 53,809 placed cells, 7,343 um2; die 185.0 x 142.3 um; static drop 0.55% VDD, 0.52% VSS at TT, 0.58% and 0.54% at SS
   * - `keepout_1_4 <keepout_1_4.rst>`_ (keep-out work)
     - the abstract, the GDS and the trial of eight instances with a PLL placeholder in every keep-out, on release 1.3's layout
     - +91.9 (SS, sign-off, release 1.3's layout)
     - 0
     - the trial's ports: worst hold 46.6 ps, views within 1.5 ps of flat
     - none in the trial's top; the bad case with a twentieth of the tracks overflows
     - 0 (deck, on the GDS with the new outline)
     - 53,809 placed cells (release 1.3's layout)
   * - `slvt_1_4 <slvt_1_4.rst>`_ (SLVT share)
     - releases 1.2 and 1.3 traced stage by stage; the tree stage's port-cell draw moved after its repair
     - +70.1 (SS, sign-off, release 1.4)
     - 0
     - +13.8 at FF; 3,485 hold buffers
     - none short of tracks
     - 0 (router)
     - SLVT 11.8% to 7.2%; 54,089 placed cells
   * - `release_1_4 <release_1_4.rst>`_ (``56f92df``)
     - release 1.4: SIGNOFF PASS in ``make signoff`` and with --release, every own check and the hand-off passing
     - +70.1 (SS, sign-off)
     - 0
     - +13.8 at FF in function and in scan shift; 3,485 hold buffers
     - none short of tracks (14 gcell edges one over the adjusted capacity)
     - 0 (router), 0 beyond the stock classes (deck)
     - 54,089 placed cells, 7,334 um2; die 185.0 x 142.3 um; static drop 0.53% VDD, 0.48% VSS at TT, 0.54% and 0.48% at SS
   * - `eco_1_5 <eco_1_5.rst>`_ (invalidate-all ECO)
     - trial ECO runs on release 1.4's database: the netlist change, its placement and routing, the goals, the equivalence attempts (also on signoff 1.6d), mutant draws with other seeds and their survivors
     - +70.1 (SS, sign-off, ECO trial)
     - 0
     - +13.8 at FF
     - not run (incremental route of 148 nets)
     - 0 (router: 5, 2, 0 over three passes)
     - 73 cells added, 0 removed or moved, 150 nets routed again; 54,162 placed cells
   * - `release_1_5 <release_1_5.rst>`_ (``ff8a76b`` on signoff 1.6d; first run ``88b48d8``, checks at ``55b1093``)
     - release 1.5, not signed off: release 1.4 rebuilt SIGNOFF PASS (also with --release), ECO SIGNOFF OPEN on the equivalence item (a tool row), own checks and hand-off passing
     - +70.1 (SS, sign-off)
     - 0
     - +13.8 at FF in function and in scan shift
     - not run (incremental route)
     - 0 (router), 0 beyond the stock classes (deck)
     - 54,162 placed cells, 7,341 um2; static drop 0.53% VDD, 0.48% VSS at TT, 0.54% and 0.48% at SS
   * - `release_1_6 <release_1_6.rst>`_ (``18d9321``, hand-off at ``e3aabee``)
     - release 1.6, built from RTL: SIGNOFF PASS, own checks, hand-off; three earlier builds that failed the clock report and the views check
     - +112.4 (SS, sign-off)
     - 0
     - +13.6 at FF in function, +8.7 in scan shift; 2,484 hold cells
     - none short of tracks
     - 0 (router), 0 beyond the stock classes (deck)
     - 53,528 placed cells, 7,283 um2; static drop 0.69% VDD, 0.62% VSS at TT, 0.69% and 0.61% at SS
   * - `releases <releases.rst>`_
     - releases 1.0 to 1.6 side by side, each with its checks and its figures against the release before
     - as in the release rows
     - as in the release rows
     - as in the release rows
     - as in the release rows
     - as in the release rows
     - as in the release rows
