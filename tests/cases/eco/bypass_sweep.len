1676
