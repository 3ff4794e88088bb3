# Draws a TopMetal2 line of the core ring's width 2 um beside the first
# horizontal ring segment, so that two wide lines run side by side at less
# than the kit's 5 um (TM2.bR).
!done && $1 == "NEW" && $2 == "TopMetal2" && $6 == "RING" && $9 == $13 && $NF == ")" {
  y = $9 - $3 - 2000
  printf "      NEW TopMetal2 %d + SHAPE STRIPE ( %d %d ) ( %d %d )\n", $3, $8, y, $12, y
  done = 1
}
{ print }
END { if (!done) { print "no horizontal TopMetal2 ring segment found" > "/dev/stderr"; exit 1 } }
