b6b74a39180a5e322a6ffdb785c23713386f2bc498cb4c8933c4339907aa4b95  7_eco.def
81f0dcb10005c8baa25d31aaa1f06e472ea875eca09597627b7384c8c94c5ca9  icic.v
