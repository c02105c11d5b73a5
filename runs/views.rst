Hand-off views
==============

``make views`` writes the views that the receiver chip needs to place the ``nlc`` macro four times, and ``make view-check`` reads them back. Both were run on the final database of run 3 (commit ``f778034``, runs/first_signoff.rst), read in place, with the outputs under a build folder of their own. Every openroad session ran with four threads or fewer.

What is made
------------

Everything goes to ``$(BUILD)/views`` and is never committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - GDS
     - ``gds/nlc.gds``
     - copy of the flow's ``6_final.gds``, in which the SRAMs are the kit's abstract ``fakeram_256x64`` cells
   * - LEF abstract
     - ``lef/nlc.lef``
     - ``write_abstract_lef``, then ``scripts/views_lef.py``
   * - Liberty models, SS, TT and FF
     - ``lib/nlc_SS.lib`` and so on
     - ``write_timing_model``, one openroad session per corner (``scripts/views_corner.tcl``)
   * - netlists
     - ``verilog/nlc.v``, ``verilog/nlc_physical.v``
     - ``write_verilog``, without and with taps, fill and decap
   * - SPEF per corner
     - ``spef/nlc_SS.spef`` and so on
     - ``extract_parasitics`` with the platform's ``rcx_patterns.rules``, in the corner's session
   * - SDC per mode and corner
     - ``sdc/nlc_func_SS.sdc`` and ``sdc/nlc_func_SS_boundary.sdc``, and so on
     - ``scripts/views_sdc.tcl``, one session per mode and corner

The LEF keeps the abstract's pins as placed and replaces its obstructions. M1 to M7 are blocked over the L only, as a polygon, M8 keeps the mesh straps of the block, and M9 carries only the VDD and VSS pins. An ``OVERLAP`` polygon gives the L to placers, so that a neighbour's cells can go into the notch. The kit's technology LEF leaves the ``OVERLAP`` layer commented out, so OpenROAD reports ``ODB-0176`` and skips that one shape. It is written last, because OpenROAD drops every obstruction that follows it.

ASAP7 has one set of RC rules, so the three SPEF files are the same extraction. On run 3 they equal sign-off's extracted parasitics apart from the date line. The views are extracted afresh and not copied from sign-off, so that ``make views`` does not depend on a sign-off run.

Each model comes from the functional SDC with the clock tree propagated and two changes. ``set_driving_cell`` is left out, because ``write_timing_model`` would add the clock port's driver into every arc, and ``scan_en`` is left free (as in the flow), so that it has its own setup and hold checks. Every port has its arcs or checks against ``core_clk`` or ``fabric_clk``. ``scan_in`` has hold checks only, since the functional SDC removes their setup check. The area is OpenSTA's sum of the instances, 13,547.4 um², and not the footprint of the L (24,106 um²).

The SDC files are the sign-off SDC with its ``at_mean_arrival`` budgets resolved to numbers, so that they stand alone. A delay that counted from the reference register's clock now counts from the clock port, and the register's early arrival is used for ``-min`` and its late arrival for ``-max``. An input delay adds it and an output delay subtracts it. The ``_boundary`` file keeps only what names ports and clocks, which is what an integrator applies at the macro. The internal exceptions and the derates stay with the full file.

.. code-block:: text

   views_sdc: SS core_clk mean 315.17 ps, reference g_lane[1].g_tap[1].u_order2.s5_sum[13]$_DFF_P_/CLK early 288.82 late 341.55 ps
   views_sdc: SS fabric_clk mean 170.32 ps, reference u_request_fifo.g_entry[6].entry[22]$_DFF_P_/CLK early 153.07 late 187.60 ps
   views_sdc: TT core_clk mean 235.60 ps, reference g_lane[1].g_tap[1].u_order2.negative[6]$_DFF_P_/CLK early 217.17 late 254.02 ps
   views_sdc: FF core_clk mean 192.35 ps, reference g_lane[1].u_lane_sum.g_transport[0].tap_sum[27]$_DFF_P_/CLK early 177.38 late 207.31 ps

These means equal sign-off's ``clock_arrival`` figures of run 3 to 0.01 ps. With the resolved SDC, the flat block's worst setup and hold slack at every port at SS matched those of the source SDC to within 0.01 ps.

Read-back
---------

``make view-check`` runs three checks.

* The LEF, read by OpenROAD into the floorplan database, against that database: the size, every signal pin's layer, box and edge (west, south or notch), VDD and VSS on M9 only, obstructions on M1 to M7 that cover exactly the L and nothing in the notch, and the text of the ``OVERLAP`` polygon.
* The two netlists against the final database's instance count.
* Timing at each port in functional mode, for each corner. The flat block with the corner's SPEF and the full resolved SDC is compared with the model in a wrapper netlist under the boundary SDC, in OpenSTA. Both sides are run without derates, since ``write_timing_model`` leaves them out by design. Setup slack must agree within 10 ps and hold slack within 45 ps. The two reset ports are not compared, because their bound is a ``set_max_delay`` to the synchronizers inside, which the boundary SDC cannot name.

Figures
-------

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - largest setup difference, model minus flat
     - −8.6 ps (``out_valid``)
     - −6.0 ps (``out_pilot``)
     - −4.7 ps (``out_data[16]``)
   * - largest hold difference, model minus flat
     - +168.1 ps (``cfg_in_tready``)
     - +120.1 ps (``cfg_in_tready``)
     - +92.8 ps (``cfg_in_tready``)
   * - ports outside the tolerance
     - 2 of 276 checks
     - 2 of 276
     - 2 of 276

The LEF check passed with 159 signal pins compared, and the netlist check with 63,520 instances (147,744 with taps, fill and decap). ``make views`` took 6 minutes and ``make view-check`` 2 minutes.

The timing check fails on hold at ``cfg_in_tready`` and ``cfg_out_tvalid`` at every corner:

.. code-block:: text

   view_compare: SS FAIL, cfg_in_tready hold: flat 186.92 ps, model 355.02 ps, +168.10 ps (tolerance 45)
   view_compare: SS FAIL, cfg_out_tvalid hold: flat 155.98 ps, model 283.98 ps, +128.00 ps (tolerance 45)

``write_timing_model`` gives each output one clock-to-output table, which holds the late path, and uses it for hold too. Where an output has a much shorter path than its longest one, as these two do, the model overstates hold slack at the top. The other outputs read 21 to 44 ps better in the model for the same reason (the ``scan_out`` ports most), and the inputs 1 to 8 ps. Until the model carries the early paths, the top must not take hold at these ports from the model. The macro's hold slack at the boundary is then best read from the flat block with the resolved SDC.

Derates are the second gap. The flat block is signed off with 5% early and late derates, and the model has none. Applied at the top, a global derate scales the model's clock-to-output arcs but not its setup and hold checks, so input ports read about 10 to 20 ps better in a derated wrapper than in the derated flat block at SS.

Failing inputs
--------------

Each check was run once on a bad copy of its input:

.. code-block:: text

   view_check_lef: FAIL, pin in_valid is {M3 south 30009 0 30027 500} in the LEF, M4 west 0 8016 500 8040 in the floorplan
   view_check_netlist: FAIL, nlc_one_less.v has 63519 instances, the database 63520
   view_compare: SS FAIL, out_data[0] setup: flat 390.25 ps, model 321.75 ps, -68.50 ps (tolerance 10)

The first moved ``in_valid`` from the west edge to the south edge, the second removed one inverter, and the third added 60 ps to one ``out_data[0]`` clock-to-output table of the SS model.

Not checked
-----------

The GDS is a copy and was not read back. Shift mode was written but not compared through the model, and the models were not loaded into a full-chip tool. The TT models use the RVT, LVT and SLVT TT libraries, with the SRAM's one typical view at every corner. The ``ODB-0176`` warning on ``OVERLAP`` stands with the kit's technology LEF.
