13760
