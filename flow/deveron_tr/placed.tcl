# Port buffers and repair cells added since the grid get their supplies.
global_connect
