# Chain list with the last flop of the first chain listed at the end of the
# second chain, so that both chains claim a wrong length while every flop is
# still on exactly one chain. Run as: awk -f THIS LIST LIST
FNR == NR {
  if ($1 == "chain") {
    chains++
  } else if (chains == 1 && NF == 1) {
    moved = $0
    moved_line = FNR
  }
  next
}

$1 == "chain" {
  chain++
  if (chain == 3) {
    print moved
  }
  if (chain == 1) {
    $4 -= 1
  }
  if (chain == 2) {
    $4 += 1
  }
  print
  next
}

FNR == moved_line {
  next
}

{
  print
}

END {
  if (chain == 2) {
    print moved
  }
}
