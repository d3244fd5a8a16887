6644
