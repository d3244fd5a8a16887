4500
