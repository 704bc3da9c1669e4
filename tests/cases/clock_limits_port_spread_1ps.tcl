# Port registers held within 1 ps of their mean, which no tree meets
set port_limit 1.0
