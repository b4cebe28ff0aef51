2a68c8e3e008711adc8d2bd4fcacc026bf0747d3e0c4f73685560cb1399013ac  final.def
