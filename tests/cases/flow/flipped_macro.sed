# u_hist1 turned back to R0, so that its pins face the south edge instead of the history channel
s/^\(    - u_hist1\.u_macro RM_IHPSG13_2P_64x32_c2 + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/
