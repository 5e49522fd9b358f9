Flop names for the TAP exclusion
================================

Scan replacement leaves the TAP's flops plain by matching their instance
names against ``u_core.u_tap.*``. After flat synthesis every flop was named
by Yosys's counter, so nothing matched.

::

   Scan: 1509 flops replaced, 0 TAP flops kept

Synthesis now runs ``rename -wire -suffix _reg`` on the flops right after
``synth -flatten``, so that each flop carries the name of the signal that
it drives, hierarchy included.

::

   Scan: 8405 flops replaced, 82 TAP flops kept

The floorplan check confirms it on every placed database: no flop in the
TAP is a scan flop, and every other one is.
