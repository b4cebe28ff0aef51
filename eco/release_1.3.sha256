dd98e888f16faa9fe2d4214bdd4d052e72fe16044d80889e6aaebdc96d547e12  final.def
