First placement and route
=========================

The flow ran from a clean build folder through detailed placement, first on the RTL with TAPS = 4 (89dc4b8) and then with TAPS = 3 (bb15b0a), and on through the clock tree and routing for TAPS = 3. The box follows from the synthesized area after the scan swap at 54% of the L, rounded up to a multiple of 1.08 um. At TAPS = 4 that gave 190.08 um, well over the 164 um of the first estimate, and the placed count was 65,354 cells against the planned 50,000, which is why TAPS went to 3.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - TAPS = 4
     - TAPS = 3
   * - cells at synthesis
     - 66,862
     - 57,351
   * - flops (all swapped for SDFH)
     - 9,315
     - 7,700
   * - SLVT at synthesis
     - 16.0%
     - 16.3%
   * - cells and SRAMs after the scan swap
     - 14,546 um²
     - 12,915 um²
   * - box
     - 190.08 um
     - 179.28 um
   * - starting utilization of the L
     - 53.7%
     - 53.6%
   * - WNS and TNS after global placement
     - −23.9 ps, −75.6 ps
     - −20.0 ps, −91.6 ps
   * - WNS after detailed placement and setup repair
     - +8.5 ps
     - +52.4 ps
   * - placed cells, SLVT share
     - 65,354, 10.6%
     - 55,916, 10.8%
   * - worst path after placement
     - ``u_estimator.col[2]`` to ``u_mac0.negative_0[12]``, 829 ps
     - ``u_mac1.one_0[12]`` to ``u_mac1.tree_1[0][46]``, 782 ps

At TAPS = 3 the port paths after placement have 369 ps of setup slack from the sample inputs to their first flops, 315 ps from the last flops to ``out_*``, 1,687 ps on the configuration inputs and 1,539 ps on its outputs, with ideal clocks. The TAPS = 3 figures are from the run with the gap between stacked SRAMs described below. The run before it, which abutted them, gave +13.2 ps after global placement and +67.3 ps after placement, so placement alone moves the worst slack by some 30 ps.

After the tree (TAPS = 3) the design holds 63,473 cells, of which 5,808 are hold buffers. Read as sign-off reads the SDC, one clock gate enable misses setup by 9.1 ps (``u_config.beat_word[4]`` to ``u_config.u_delta_inv_gate``), and 45 endpoints miss hold by up to 10.0 ps at FF, scan inputs and the sample input registers among them. The core clock reaches its registers and gates between 232 and 450 ps, far wider than the 30 ps that sign-off allows at the port registers, so the tree settings are the next work.

Problems met on the way
-----------------------

With the core equal to the die, pdngen made every strap that touched the boundary a supply pin, and the floorplan check reported ``FAIL layers: supply pin VDD on M1`` on 262 shapes and the same on M2, M5, M6 and M8. The core now stands 1.08 um inside the die, and only the M9 straps are pins.

During timing-driven placement the worst endpoint was ``u_request_fifo.g_entry[1].entry`` at −642 ps. The flow's free ``scan_en`` had its delay on ``core_clk`` only, so its path into every ``fabric_clk`` flop was timed between the two clocks. It now has a delay on each clock, with the paths from one clock's delay to the other clock's registers false.

After the first tree, repair found 14,034 hold violations on SE pins (worst −73 ps) because the delay of ``scan_en`` counted from the ideal clock edge. With ``at_mean_arrival`` and a budget of 444 ps, 2,534 SE pins then missed setup by up to 112 ps behind the enable's own buffer tree. The flow now gives ``scan_en`` a delay of 0 at the mean arrival, which left 15 setup and 4,831 hold endpoints at TAPS = 4.

The check of the flow found 2,985 port and repair buffers whose supply pins were on no net, because ORFS runs ``global_connect`` only in its final report. The hooks after global placement, detailed placement and the tree now run it.

``place_macro`` snapped the top SRAM 1.1 um above the core, and placing it again stopped with ``ODB-0359 Attempt to change the origin of LOCKED instance``. The origin is now put on a multiple of 0.048 um, which puts every SRAM pin on an M4 track, and placed with ``-exact``.

``swapMaster`` refuses DFFHQN for SDFH (``ODB-0045 Failed(termSize)``), so the scan swap destroys and recreates each flop under its own name. It runs on the synthesized database before any SDC names those pins.

Routing
-------

The design from the tree went on through routing. Global routing had no overflow on any layer and 427 mm of wire, with M2 at 35% and M3 at 38% of their capacity, and its repair added 29 setup and 194 hold buffers. Detailed routing came down from 17,288 violations after the first pass to 73 after the third optimization pass, and then held at four:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_capture.cap0_a.u_ram net:u_estimator.ref_a.rdata\[0\]
       bbox = (17.7760, 136.1760) - (17.8000, 136.2240) on Layer M4

Each of the four is the lowest pin (``rd_out[0]``) of an SRAM that stood directly on the one below it, whose M4 obstruction covers its whole outline. The run was stopped at the 16th iteration, and the columns now keep 0.96 um (20 M4 tracks) between their SRAMs, which the floorplan check holds. The other pins, those outside the core included, routed clean.

The floorplan check was run once on a copy of the placed database with ``cap1_a`` turned to R180 and moved off its column and ``out_valid`` moved off the notch edge. It failed as it should:

::

   FAIL pins: out_valid at (0.25, 100.00) is off its place on the notch edge
   FAIL macros: u_capture.cap1_a.u_ram is R180, its column needs R0
   FAIL macros: u_capture.cap1_a.u_ram is 16.72 um off the notch edge
   check_floorplan: 3 failures

The whole flow then ran again with the gap, from synthesis through routing and the final report. Detailed routing took 92 minutes and ended with no violation, the pins outside the core included, on 327 mm of wire. With extracted parasitics at both corners, one MAC operand path misses setup by 3.8 ps (``u_estimator.w_row[0]`` to ``u_mac1.a_0[9]``, TNS −7.8 ps) and hold is met. The sample inputs keep 183 ps of setup slack to their first flops and the outputs 283 ps, both counted from the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - stage, TAPS = 3
     - cells
     - WNS
     - TNS
     - hold WNS
   * - after the tree (placement estimate)
     - 63,473
     - −9.1 ps
     - −9.1 ps
     - −10.0 ps
   * - after routing (extracted)
     - 63,679
     - −3.8 ps
     - −7.8 ps
     - met

ORFS's final report stopped at first with ``ODB-1111 You cannot delete a system created obstruction``, because OpenROAD itself reserves the notch of a polygonal die on every layer and ORFS deletes every obstruction before it writes the final DEF. The final hook now leaves those in place, and the GDS then merged with no orphan cell. Our own notch obstructions only doubled OpenROAD's, so the floorplan script no longer makes them; the next run is the first without them.

Sign-off's timing and layout groups then read the routed database (``--only timing,placement,macros,grid,routing,antenna``, from a configuration with both modes). Placement, grid, macros, routing, parasitics, corners, constrained, sdc and exceptions passed. Three groups failed:

.. code-block:: text

   fail setup/func/SS: -0.003782 ns (at least 0), u_estimator.w_row[0]$_SDFFE_PP0P_/QN to u_estimator.u_mac1.a_0[9]$_SDFF_PN0_/D
   fail slew/func/SS: 90 pins over; worst u_config.request_opcode[0]$_SDFF_PP0_/SE 0.368 ns (at most 0.32)
   fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_in[14], scan_in[4], scan_out[0], ...
   fail slew/func/TT: 84.107 ps (at most 60), u_estimator.ref_write_valid$_SDFF_PP0_/CLK; 3 of 7700 pins over

The scan ports had no buffer because the chains are stitched after ORFS buffers the ports, so the stitching now puts a buffer at each scan port itself. Repair now keeps 20% below the Liberty slew and capacitance limits (``SLEW_MARGIN``, ``CAP_MARGIN``). Neither change has been routed yet. The clock slew and the spread of the core clock (222 ps) wait for the tree settings.

Not yet checked
---------------

The drop that ORFS reports (41 mV on VDD) rests on its default activity, which gives 316 mW, and is no estimate of ours. The grid's via spacing above M6 awaits the DRC deck. The box is not frozen.
