set ::so::net "VSS"
set ::so::sources [list [list "M9" [list "69200" "19200" "70800" "20800"]] [list "M9" [list "169200" "19200" "170800" "20800"]]]
