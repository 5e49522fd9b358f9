SRAM capacitance limit and TopMetal2 spacing from the kit's own views
=====================================================================

The flow first read the views in the ORFS platform folder. Placement
stopped at the first repair:

::

   [ERROR RSZ-0169] Max cap for driver u_core.u_upbuf4.g_macro.u_macro/A_DOUT[9]
   of type RM_IHPSG13_1P_256x64_c2_bm_bist is unreasonably small 0.000pF.

The platform's copy of the SRAM Liberty gives ``max_capacitance : "6.4e-14"``
in a library whose unit is the picofarad. The PDK's own copy in
``libs.ref/sg13g2_sram`` gives 0.064 pF, which matches the top of its load
table. The PDK's technology LEF also differs: it has a TopMetal2 spacing
table that asks for 5 um between wires of 5 um or more over a parallel run
of 50 um, where the platform's LEF asks for 2 um.

The flow now reads every technology, cell, pad and SRAM view from the PDK,
and only the bond pad LEF and the layer RC values from the platform. The
core ring's two lines stand 5 um apart instead of 2 um, and the pad feeds
keep 5 um from the other net. The repair then ran through.
