# cells added since the grid was built (port, fanout and scan buffers) join the supplies
global_connect
