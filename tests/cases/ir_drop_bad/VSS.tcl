set ::so::volts "1.2"
set ::so::sources [list [list "Metal2" [list "9200" "2000" "10800" "2500"]]]
