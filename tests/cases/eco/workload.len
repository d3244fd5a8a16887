7812
