# Widens the gap between pad ring and core by 10 um, which the drawn die does not have.
/^set ring_gap_um / { sub(/ring_gap_um [0-9.]+/, sprintf("ring_gap_um %.1f", $3 + 10)) }
{ print }
