20276
