# Rotated SRAM, SRAM in the keep-out, blocked pin channel, two SRAMs abreast
# in mid-core, no pads
# Expect: FAIL macro places
# Expect: FAIL pin channels
# Expect: FAIL keep-out
# Expect: FAIL open width
# Expect: FAIL pad ring
# Expect: FAIL scan flops
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sshub ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2540160 2540160 ) ;
ROW ROW_0 CoreSite 362880 362880 N DO 3780 BY 1 STEP 480 0 ;
ROW ROW_479 CoreSite 362880 2173500 FS DO 3780 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
- u_phy usb_ss_phy + FIXED ( 820080 70000 ) N ;
- u_core.u_hdrstore.g_macro.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 362880 362880 ) N ;
- u_core.u_dnbuf.g_macro.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 362880 1200000 ) E ;
- u_core.u_upbuf1.g_macro.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 362880 2058120 ) N ;
- u_core.u_upbuf2.g_macro.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 362880 1980000 ) N ;
- u_core.u_upbuf3.g_macro.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1392000 1000020 ) N ;
- u_core.u_upbuf4.g_macro.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1392000 2058120 ) N ;
- u_core.u_mailbox.g_macro.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1392000 1980000 ) N ;
END COMPONENTS
END DESIGN
