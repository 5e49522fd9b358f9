Integration notes
=================

This page is for the team that builds the board and the package around the
die.

Board
-----

- Pull ``jtag_tms`` and ``jtag_tdi`` up and ``jtag_trst_n`` down. The
  kit's pads have no pull resistors, and the TAP is reset only by
  ``jtag_trst_n`` and Test-Logic-Reset, so a floating ``jtag_trst_n`` can
  leave the TAP in EXTEST at power-up.
- Tie ``test_mode`` and ``scan_en`` low in the application.
- Hold ``rst_n`` low until the supplies and ``refclk`` are stable. The hub
  leaves reset by itself once the PHY's PLL has locked.
- Each output is a 30 mA pad, except ``jtag_tdo``, a 16 mA tristate pad;
  all are timed into 10 pF.
- ``port_pwr_en[3:0]`` drive the VBUS switches of ports 1 to 4 and
  ``port_oc_n[3:0]`` take their over-current flags; both carry scan data in
  test mode.

Microcontroller
---------------

The microcontroller serves the hub endpoint over SPI (mode 0, at most
25 MHz). After ``rst_n`` it polls the read-status command until the core
is out of reset, then enables the ports it wants powered and the
interrupts. It answers the host's requests to the hub endpoint from the
mailbox and writes ``CTRL.hub_depth`` and ``CTRL.depth_valid`` after
SET_HUB_DEPTH. Until then every packet reaches the mailbox.
