/^  PIN ing_valid$/,/^  END ing_valid$/s/RECT  \([0-9.]*\) 0 \([0-9.]*\) 0\.084 ;/RECT  \1 148.686 \2 148.77 ;/
