# level: channel
# def: build/checks/absent/placed.def
# expect: def read
# reason: not placed yet
