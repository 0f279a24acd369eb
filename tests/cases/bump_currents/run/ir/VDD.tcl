set ::so::net "VDD"
set ::so::sources [list [list "M9" [list "19200" "19200" "20800" "20800"]] [list "M9" [list "119200" "19200" "120800" "20800"]]]
