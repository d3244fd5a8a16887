10004
