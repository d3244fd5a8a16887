1767
