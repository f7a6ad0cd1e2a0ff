set ::so::sources [list [list "Metal2" [list "9200" "1800" "10800" "2500"]]]
