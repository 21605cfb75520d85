# RELEASE 2.2 (own)
