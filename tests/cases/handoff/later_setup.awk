$0 ~ "^    pin\\(\"" pin "\"\\)" { inside = 1 }
inside && /timing_type/ { setup = ($3 == "setup_rising;") }
inside && setup && /values\("/ {
  value = $0
  sub(/.*values\("/, "", value)
  sub(/"\);.*/, "", value)
  printf "          values(\"%.5f\");\n", value + shift
  next
}
inside && /^    }$/ { inside = 0; setup = 0 }
{ print }
