# Floorplan check case: D0 10 um west of its place
VERSION 5.8 ;
DESIGN woodchuck ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
- u_core/u_lane0/u_sram_d/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIRM ( 1506320 1701180 ) FS ;
END COMPONENTS
END DESIGN
