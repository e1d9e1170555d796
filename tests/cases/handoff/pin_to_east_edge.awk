$1 == "SIZE" { width = $2 }
$1 == "PIN" { inside = ($2 == pin) }
$1 == "END" && $2 == pin { inside = 0 }
inside && $1 == "RECT" {
  printf "        RECT  %.3f %s %.3f %s ;\n", width - $4, $3, width - $2, $5
  next
}
{ print }
