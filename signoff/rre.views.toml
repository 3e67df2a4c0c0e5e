# Pinios-RRE hand-off views, committed and rebuilt
