set ::so::net "VDD"
set ::so::volts "0.7"
set ::so::sources [list [list "M9" [list "-500" "-500" "500" "500"]]]
