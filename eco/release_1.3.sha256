251c3abbc34c933ffe48809893e29374f3facbe6520771de93c12285f85ce35a  final.def
