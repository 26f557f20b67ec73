# Chain list in which the first chain on another clock than the first chain
# is claimed for the first chain's clock, as if it mixed the two
$1 == "chain" && first == "" {
  first = $3
}

$1 == "chain" && !done && $3 != first {
  $3 = first
  done = 1
}

{
  print
}
