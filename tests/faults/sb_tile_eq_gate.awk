# One gate of the synthesised tile netlist changes function: the first OR2x2 that drives a single-bit input pin of
# an SRAM becomes an AND2x2 on the same pins, so that the change reaches a macro pin within a few cycles of traffic.
# The netlist is read twice: first for the macros' input nets, then to print it with the one gate changed.
NR == FNR {
  if ($1 ~ /^fake(ram|regfile)/) {
    in_macro = 1
    next
  }
  if (in_macro && /^ *\);/) {
    in_macro = 0
    next
  }
  if (in_macro && match($0, /\.[a-z_]+_in\([^(){} ]+\)/)) {
    net = substr($0, RSTART, RLENGTH)
    sub(/^[^(]*\(/, "", net)
    sub(/\)$/, "", net)
    macro_net[net] = 1
  }
  next
}

{
  line[FNR] = $0
}

$1 == "OR2x2_ASAP7_75t_R" {
  header = FNR
}

header && /\.Y\(/ {
  net = $0
  sub(/^.*\.Y\(/, "", net)
  sub(/\).*$/, "", net)
  if (!chosen && (net in macro_net)) {
    chosen = header
  }
  header = 0
}

END {
  for (i = 1; i <= FNR; i++) {
    if (i == chosen) {
      sub(/OR2x2_ASAP7_75t_R/, "AND2x2_ASAP7_75t_R", line[i])
    }
    print line[i]
  }
  if (!chosen) {
    exit 1
  }
}
