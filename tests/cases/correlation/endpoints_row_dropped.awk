# fails with: missing on one side
# the flow loses every hold row of the endpoint with the worst hold slack, so that sign-off's worst
# endpoint has no partner. no change exits with 1.
BEGIN {
  FS = OFS = "\t"
}

{
  line[NR] = $0
  if ($1 == "slack" && $2 == "min" && (worst == "" || $5 + 0 < least)) {
    least = $5 + 0
    worst = $6
  }
}

END {
  if (worst == "") {
    exit 1
  }
  for (number = 1; number <= NR; number++) {
    split(line[number], field, "\t")
    if (!(field[1] == "slack" && field[2] == "min" && field[6] == worst)) {
      print line[number]
    }
  }
}
