6400
