# deliberate test bug: the XOR2 of cluster spare_000 is removed
/^COMPONENTS [0-9]+ ;/ { $2 -= 1 }
$1 == "-" && $2 == "spare_000_xor2" { next }
{ gsub(/ \( spare_000_xor2 [AB] \)/, "") }
{ print }
