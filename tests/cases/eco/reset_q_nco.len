4156
