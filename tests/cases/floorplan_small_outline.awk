# Sizes the core 100 um short of the outline that the settings give.
/^set core_side_um / { sub(/core_side_um [0-9.]+/, sprintf("core_side_um %.1f", $3 - 100)) }
{ print }
