# buffers and resized cells from placement join the supply nets
global_connect
