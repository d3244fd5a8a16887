11436
