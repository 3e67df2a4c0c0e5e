a97a59b
