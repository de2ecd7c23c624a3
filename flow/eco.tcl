# Engineering change rounds on the routed mbd database (not yet part of the flow)
