2269
