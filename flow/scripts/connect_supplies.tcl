# Buffers from repair and scan stitching join the supplies before the database is written
global_connect
