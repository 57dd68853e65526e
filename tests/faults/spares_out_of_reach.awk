# deliberate test bug: the four lowest clusters (spare_000 to spare_003, the bottom row of the lane) are placed 40 um further north
$1 == "-" && $2 ~ /^spare_00[0-3]_/ && $5 == "PLACED" { $8 += 40000 }
{ print }
