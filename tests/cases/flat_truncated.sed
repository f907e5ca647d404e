# The JSON loses its last 40 characters, so it is cut off inside the object
s/.\{40\}$//
