# port, repair and lock-up cells added since the grid was built join the supplies
global_connect
