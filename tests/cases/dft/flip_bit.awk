# ----------------------------------------------------------------------------
# flip_bit.awk   Flips the first strobed unload bit of a pattern file
# ----------------------------------------------------------------------------

!done && $1 == "unload" && match($3, /[01]/) {
  bit = substr($3, RSTART, 1) == "0" ? "1" : "0"
  $3 = substr($3, 1, RSTART - 1) bit substr($3, RSTART + 1)
  done = 1
}

{ print }
