# ============================================================================
# timing_flat_scaled_net.awk
# SPEF copy with one driver's net capacitance scaled
# ============================================================================

# Usage: awk -v driver=INSTANCE/PIN -v scale=N -f this.awk IN.spef > OUT.spef

BEGIN {
  split(driver, parts, "/")
  instance = parts[1]
  pin = parts[2]
  scaled = 0
}

# Name map index of the driving instance
/^\*NAME_MAP/ {
  in_map = 1
}
in_map && /^\*[0-9]+ / {
  name = $2
  gsub(/\\/, "", name)
  if (name == instance) {
    index_name = $1
  }
}
in_map && /^\*(PORTS|D_NET)/ {
  in_map = 0
}

# Each net is held until its end, then written scaled if the instance drives it
/^\*D_NET/ {
  held = 1
  count = 0
  drives = 0
}
held {
  lines[++count] = $0
  if ($1 == "*I" && $2 == index_name ":" pin && $3 == "O") {
    drives = 1
  }
  if ($1 == "*END") {
    section = ""
    for (line = 1; line <= count; line++) {
      text = lines[line]
      if (drives) {
        fields = split(text, word, " ")
        if (word[1] == "*D_NET") {
          word[3] = word[3] * scale
          text = word[1] " " word[2] " " word[3]
          name_of_net = word[2]
        } else if (word[1] ~ /^\*/) {
          section = word[1]
        } else if (section == "*CAP" && fields >= 3) {
          word[fields] = word[fields] * scale
          text = word[1]
          for (field = 2; field <= fields; field++) {
            text = text " " word[field]
          }
        }
      }
      print text
    }
    if (drives) {
      scaled++
      printf "scaled net %s driven by %s by %s\n", name_of_net, driver, scale > "/dev/stderr"
    }
    held = 0
  }
  next
}
{
  print
}
END {
  printf "%d nets scaled\n", scaled > "/dev/stderr"
}
