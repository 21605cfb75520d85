# RELEASE 2.2 (unit)
