# Turns bank 0 from MX (FS in DEF) to R0, so its pins face away from its street.
/gen_bank\\\[0\\\][^ ]*u_macro RM_IHPSG13_1P_512x64/ s/ FS ;$/ N ;/
