4976
