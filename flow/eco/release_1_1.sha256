e4d09d1207b4149e3ae5a6c91c807632c8b574d800854079ca0ea3bd1cb00269  syn/ufr.v
00a59aaf1c366d7b58fc89030a7f1d1b33051638c52307d290e8ffda1d68df4c  pnr/final.v
a840f34f91c21aa9ec4e60706ca83f8a6f449c831312879b3b1f44e95426a9f3  pnr/final.def
66ffd905116ea03ee9ea64290db1693bdfdf777be1cf4cdf3df25473fe73178a  pnr/views/ufr.lef
