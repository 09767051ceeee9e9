# Supply connection

# Connect the supplies of cells added since the power grid was built
global_connect
