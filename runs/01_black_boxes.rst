Synthesis kept no SRAM, PHY or unread pad
=========================================

The first synthesis ran on the unit shells, whose outputs are undriven.
Yosys removed every cell that nothing read: the seven SRAMs, the PHY, and
the input pads whose outputs went nowhere.

::

   35    7.258 cells
    1        -   sg13g2_IOPadIn
    1        -   usb_ss_phy
    1    7.258   sg13g2_tielo

The pads, SRAMs and PHY are now marked ``keep`` right after elaboration
(``setattr -set keep 1 t:sg13g2_IOPad* t:RM_IHPSG13_* t:usb_ss_phy``),
because the die needs them whether or not the logic around them is written
yet. Logic cells are not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells
     - 35
     - 59
   * - pads
     - 23 of 48
     - 48
   * - SRAMs
     - 0
     - 7
   * - PHY
     - 1
     - 1

The PHY's instance survived only because one of its inputs was tied. The
same run showed that flattened flops lose their names (``_09853_``), which
run 06 settles.
