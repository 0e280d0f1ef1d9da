# Top clock tree
