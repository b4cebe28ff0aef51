# the whole flow from the RTL starts from nothing, so nothing is frozen
