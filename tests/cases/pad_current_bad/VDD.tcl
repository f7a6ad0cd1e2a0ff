set ::so::sources [list [list "Metal2" [list "9200" "1800" "10800" "2500"]] [list "Metal2" [list "14000" "1800" "15600" "2500"]]]
