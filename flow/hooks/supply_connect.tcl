# Port and timing buffers from global placement onto the supply nets
global_connect
