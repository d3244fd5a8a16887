3356
