# Supply pins of the cells that repair and placement added
global_connect
