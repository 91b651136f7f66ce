# Renames each storage cell instance to its delayed twin in delayed_cells.v.
#   awk -v wrapped="CELL ..." -v keep=REGEX -v report=FILE -f delayed_cells.awk NETLIST
# Instances whose name matches keep stay on the kit cell.
BEGIN {
  count = split(wrapped, list, " ")
  for (i = 1; i <= count; i++) known[list[i]] = 1
}

$1 ~ /^sg13g2_(s?df|dl[hl])/ {
  if (!($1 in known)) {
    print "unwrapped " $1 > report
  } else if (keep != "" && $2 ~ keep) {
    print "kept " $2 > report
  } else {
    sub($1, $1 "_q")
    delayed++
  }
}

{ print }

END { print "delayed " delayed + 0 > report }
