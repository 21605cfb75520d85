# RELEASE 2.2 (masks)
