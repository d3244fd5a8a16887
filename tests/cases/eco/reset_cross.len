13879
