6088
