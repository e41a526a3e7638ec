set ::so::sources [list [list "TopMetal2" [list "280000" "281500" "300000" "341380"]]]
