Rows inside the keep-out and other first findings of the floorplan check
========================================================================

The first run of ``scripts/check_floorplan.tcl`` on a placed database
failed three checks.

::

   FAIL keep-out
        row ROW_1_1 enters the keep-out
        ... and 60 more
   FAIL scan flops (1509 scanned, 0 plain in the TAP)
        _09853_ has its scan enable off scan_en_c

``cut_rows`` cuts rows at placed blocks but not at placement blockages, so
80 rows still ran through the keep-out. No cell was placed there and
pdngen drew no rail there, because the obstructions block every layer, but
a later step could have used them. The floorplan step now cuts the rows
back to the keep-out's east edge itself.

The scan enable finding was the check's own fault: after placement, scan
enable reaches most flops through the buffers that repair added. The check
now follows a net back through buffers to its source.

The first full-size database then showed the keep-out missing from the
utilization. A hard placement blockage reads a maximum density of 0, which
the shared rules took for a partial blockage, so the keep-out was left out
both of the utilization and of the SRAM overlap and channel checks. With
the fix the utilization of that database rose from 50.7 % to 53.1 %.

The TAP finding (0 plain flops) is settled in run 06.
