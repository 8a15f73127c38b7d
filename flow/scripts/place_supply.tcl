# Supply pins of new cells

# Buffers from repair and placement join no supply net on their own.
global_connect
