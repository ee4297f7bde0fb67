# expect: pin in_ready is missing from the abstract
/^  PIN in_ready$/,/^  END in_ready$/d
