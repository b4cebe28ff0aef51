5006eab3e052687013aabbe96f6450033f6bc8ec670beeda457ea4dcfbd5b2df  final.def
