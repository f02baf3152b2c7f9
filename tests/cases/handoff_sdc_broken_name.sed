# the load port's valid misspelled
s/{ld_valid}/{ld_vaild}/g
