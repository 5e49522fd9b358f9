Lane nets without parasitics
============================

Sign-off's parasitics check failed the first sign-off run
(``runs/18_first_signoff.rst``) at every corner with the same item::

   fail slow_1p08V_125C: 21 of 75027 loaded nets have no or partial
   parasitics (unrouted or open?): lane_rx_n[0], lane_rx_n[1], lane_rx_n[2],
   lane_rx_n[3], lane_rx_n[4] and 16 more

What the nets are
-----------------

The 21 nets are the PHY's ten lane pairs and its reference clock
(``lane_rx_p``, ``lane_rx_n``, ``lane_tx_p``, ``lane_tx_n`` for lanes 0 to
4, and ``refclk``). Each joins a die port to one PHY pin and nothing else.
The floorplan puts each port on the PHY's pad, so the two shapes are the
same TopMetal2 square. For ``lane_rx_n[0]`` the port and the pin
``u_phy/lane0_rx_n`` both cover (1384, 75) to (1424, 115) um. The router
has nothing to draw, and the final database holds no wire for these nets.

Sign-off's extraction log (OpenRCX on ``final.odb``) ends normally with
75,058 nets extracted and no warning, and the SPEF it wrote has no
``*D_NET`` for any of the 21. The nets are therefore not unextracted but
empty: a net of zero length has no resistance and no wire capacitance, and
the pin capacitance is in the PHY's Liberty.

The 24 board-port nets are built the same way, each port on its bond pad
and the bond pad abutting the pad cell's ``pad`` pin, and their SPEF has
no ``*D_NET`` either, but sign-off does not list them. All 45 are special
nets in the database, so that is not the difference. The board-port nets
end on the kit's pad cells, whose ``pad`` pins carry ``is_pad`` in Liberty.
The PHY's Liberty was copied with ``is_pad : true`` on the 21 pins, and
sign-off's parasitics check was run alone with that copy (a scratch
configuration, ``--only parasitics``). It listed the same 21 nets, so
``is_pad`` is not the difference either, and what is was not found. The
copy is not kept.

Decision
--------

Nothing is added to the layout: a stub wire on a pad would be a shape with
no electrical purpose, and TopMetal2 is above the signal layers that
sign-off's routing check allows. The sign-off row for the check should
read as a tool row:

::

   sshub:parasitics  tool: the 21 nets listed (lane_rx_p, lane_rx_n, lane_tx_p,
   lane_tx_n for lanes 0 to 4, and refclk) have nothing to extract. Each
   joins a die port to the PHY pin that lies exactly under it (lane_rx_n[0]:
   both TopMetal2 (1384, 75) to (1424, 115) um), so the database holds no
   wire for them and the extractor writes no net. The 24 board-port nets are
   joined in place in the same way and are not listed. scripts/check_nets_in_place.tcl
   stands in: it finds 45 nets without a wire on the final database, every
   one with all its terminals joined by touching shapes.

The stand-in check
------------------

``scripts/check_nets_in_place.tcl`` reads a database (``NETS_DB``) or LEF
files and a DEF (``NETS_LEF``, ``NETS_DEF``). For every signal net with
two or more terminals and no wire, it joins terminals outward from the
port, each through a shape on the same layer that overlaps or abuts a
shape already joined. A net with a terminal left over is an error::

   NETS_DB=build/flow/12_final.odb openroad -no_init -no_splash -exit scripts/check_nets_in_place.tcl
   ok lane_rx_n[0]: 2 terminals joined in place at TopMetal2 (1384.000 75.000) (1424.000 115.000)
   ok irq_n: 3 terminals joined in place at TopMetal2 (1341.000 2490.000) (1411.000 2560.000)
   nets in place: 45 nets without a wire have every terminal joined in place, 0 errors

``tests/cases/run_layout_cases.sh`` runs it on three small DEF files:
the two PHY nets in place (passes), a lane port moved 100 um off its pin
(fails with ``nothing joins u_phy/lane0_rx_n to port lane_rx_n[0]``), and
a reference clock net given a second PHY pin (fails likewise).

What is not checked
-------------------

The check does not read the SPEF, so it does not show that every other
net was extracted. That is left to sign-off's item, which lists only these
21. The ``tool:`` row is a candidate and is not in ``signoff/pending``.

Again with signoff 1.6d
-----------------------

Sign-off's parasitics check was run alone (``--only parasitics``) on the
closure run's final database (commit a0af5dd) with signoff 1.6d. It listed
the same 21 nets at all three corners.

A scratch copy of that database was then given a wire on each of the 21
nets: one Metal5 segment, 0.2 um wide, along the overlap of the port's and
the PHY pin's shapes, with the port and the pin attached to its two ends,
as the router writes a wire. The check, run alone on that copy, stopped in
its extraction with ``[ERROR ODB-0420] tmg_conn::detachTilePins: tilepin
inside iterm``: the extractor's connectivity pass refuses a port that lies
inside the shape of the instance pin that it joins, which is where the
specification puts these ports. The copy is not kept, and the tool row
stays with the stand-in check.
