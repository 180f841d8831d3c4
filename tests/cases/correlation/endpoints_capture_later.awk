# fails with: more than 0.020 ns apart
# the setup rows of the endpoint with the worst setup slack gain 0.030 ns, one and a half times
# the tolerance, and every other row stays as written. no change exits with 1.
BEGIN {
  FS = OFS = "\t"
}

{
  line[NR] = $0
  if ($1 == "slack" && $2 == "max" && (worst == "" || $5 + 0 < least)) {
    least = $5 + 0
    worst = $6
  }
}

END {
  if (worst == "") {
    exit 1
  }
  for (number = 1; number <= NR; number++) {
    count = split(line[number], field, "\t")
    if (field[1] == "slack" && field[2] == "max" && field[6] == worst) {
      field[5] = sprintf("%.6f", field[5] + 0.030)
      text = field[1]
      for (column = 2; column <= count; column++) {
        text = text "\t" field[column]
      }
      print text
    } else {
      print line[number]
    }
  }
}
