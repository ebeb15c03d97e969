# The hub's depth from the routed demand of run R12 (the specification
# derives it), and the deepest hub whose die stays within 170,000 um2
export HUB_DEPTH = 159.8
