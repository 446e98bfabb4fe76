# ----------------------------------------------------------------------------
# flip_unload.awk   Pattern file with one expected unload bit flipped
# ----------------------------------------------------------------------------

# awk -v pattern=N -v chain=C -f flip_unload.awk FILE flips the last known
# bit of chain C's unload in pattern N, the first one shifted out
$1 == "pattern" { current = $2 }

current == pattern && $1 == "unload" && $2 == chain && !done {
  bits = $3
  for (position = length(bits); position >= 1; position--) {
    bit = substr(bits, position, 1)
    if (bit == "0" || bit == "1") {
      $3 = substr(bits, 1, position - 1) (bit == "0" ? "1" : "0") substr(bits, position + 1)
      done = 1
      printf "flip_unload: pattern %d chain %d position %d from %s\n", pattern, chain, position - 1, bit > "/dev/stderr"
      break
    }
  }
}

{ print }

END {
  if (!done) {
    printf "flip_unload: FAIL no known unload bit of chain %d in pattern %d\n", chain, pattern > "/dev/stderr"
    exit 1
  }
}
