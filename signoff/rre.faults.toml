# Pinios-RRE planted faults and the checks that catch them
