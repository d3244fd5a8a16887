3232
