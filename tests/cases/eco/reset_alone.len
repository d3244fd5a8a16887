5430
