First placement
===============

The flow ran from a clean build folder through detailed placement, first on the RTL with TAPS = 4 (89dc4b8) and then with TAPS = 3 (bb15b0a), and on through the clock tree for TAPS = 3. The box follows from the synthesized area after the scan swap at 54% of the L, rounded up to a multiple of 1.08 um. At TAPS = 4 that gave 190.08 um, well over the 164 um of the first estimate, and the placed count was 65,354 cells against the planned 50,000, which is why TAPS went to 3.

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
     - +13.2 ps, 0
   * - WNS after detailed placement and setup repair
     - +8.5 ps
     - +67.3 ps
   * - placed cells, SLVT share
     - 65,354, 10.6%
     - 55,912, 10.8%
   * - worst path after placement
     - ``u_estimator.col[2]`` to ``u_mac0.negative_0[12]``, 829 ps
     - ``u_estimator.state[3]`` to ``u_mac0.one_0[12]``, 766 ps

At TAPS = 3 the port paths after placement have 340 ps of setup slack from the sample inputs to their first flops, 298 ps from the last flops to ``out_*``, 1,724 ps on the configuration inputs and 1,583 ps on its outputs, with ideal clocks.

After the tree (TAPS = 3) the design holds 63,260 cells, of which 5,610 are hold buffers. Read as sign-off reads the SDC, one clock gate enable misses setup by 15.3 ps (``u_config.beat_word[29]`` to ``u_config.u_buffer_gate``) and eight scan inputs miss hold by up to 10.7 ps at FF. The core clock reaches its registers between 216 and 423 ps, which is far wider than the 30 ps that sign-off allows at the port registers, so the tree settings are the next work.

Problems met on the way
-----------------------

With the core equal to the die, pdngen made every strap that touched the boundary a supply pin, and the floorplan check reported ``FAIL layers: supply pin VDD on M1`` on 262 shapes and the same on M2, M5, M6 and M8. The core now stands 1.08 um inside the die, and only the M9 straps are pins.

During timing-driven placement the worst endpoint was ``u_request_fifo.g_entry[1].entry`` at −642 ps. The flow's free ``scan_en`` had its delay on ``core_clk`` only, so its path into every ``fabric_clk`` flop was timed between the two clocks. It now has a delay on each clock, with the paths from one clock's delay to the other clock's registers false.

After the first tree, repair found 14,034 hold violations on SE pins (worst −73 ps) because the delay of ``scan_en`` counted from the ideal clock edge. With ``at_mean_arrival`` and a budget of 444 ps, 2,534 SE pins then missed setup by up to 112 ps behind the enable's own buffer tree. The flow now gives ``scan_en`` a delay of 0 at the mean arrival, which left 15 setup and 4,831 hold endpoints at TAPS = 4.

The check of the flow found 2,985 port and repair buffers whose supply pins were on no net, because ORFS runs ``global_connect`` only in its final report. The hooks after global placement, detailed placement and the tree now run it.

``place_macro`` snapped the top SRAM 1.1 um above the core, and placing it again stopped with ``ODB-0359 Attempt to change the origin of LOCKED instance``. The origin is now put on a multiple of 0.048 um, which puts every SRAM pin on an M4 track, and placed with ``-exact``.

``swapMaster`` refuses DFFHQN for SDFH (``ODB-0045 Failed(termSize)``), so the scan swap destroys and recreates each flop under its own name. It runs on the synthesized database before any SDC names those pins.

Not yet checked
---------------

Nothing has been routed, so pin access on the M3 and M4 pins outside the core, the SRAM pins and the grid's via spacing above M6 are unproven. Hold before the tree was not judged. The box is not frozen.
