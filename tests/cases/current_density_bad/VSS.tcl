set ::so::sources [list [list "Metal2" [list "9200" "5600" "10800" "6280"]]]
