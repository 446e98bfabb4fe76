# ----------------------------------------------------------------------------
# pattern_windows.awk   Value changes of a dump in each pattern window
# ----------------------------------------------------------------------------

# Reads the simulation log, whose lines "pattern_window: KIND N from|to T
# ns" give the windows, then the dump, in picoseconds. Prints one line per
# window: kind, pattern, start and end in ns, and the value changes inside.

FNR == NR {
  if ($1 == "pattern_window:" && $4 == "from") {
    count++
    kind[count] = $2
    number[count] = $3
    start[count] = $5
  } else if ($1 == "pattern_window:" && $4 == "to") {
    finish[count] = $5
  }
  next
}

/^\$enddefinitions/ {
  defined = 1
  next
}

/^#/ {
  now = substr($0, 2) / 1000.0
  while (current <= count && now > finish[current]) {
    current++
  }
  inside = (current <= count && now >= start[current] && now <= finish[current])
  next
}

defined && inside && /^[01xzXZb]/ {
  changes[current]++
}

BEGIN {
  current = 1
}

END {
  if (count == 0 || !defined) {
    print "pattern_windows: FAIL no windows or no dump" > "/dev/stderr"
    exit 1
  }
  for (window = 1; window <= count; window++) {
    if (finish[window] == "") {
      print "pattern_windows: FAIL window " kind[window] " " number[window] " never closed" > "/dev/stderr"
      exit 1
    }
    printf "%s %d %s %s %d\n", kind[window], number[window], start[window], finish[window], changes[window] + 0
  }
}
