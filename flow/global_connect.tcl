# the buffers and resized cells of placement join the supply nets by the
# grid's connection rules, so the placed database has no open supply pin
global_connect
