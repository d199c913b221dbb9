s/-period 740.7 /-period 370.35 /
s/get_ports dec_grant]/get_ports dec_grnt]/
