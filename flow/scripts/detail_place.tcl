# the resizer's buffers from global placement join the supply nets here
global_connect
