2088
