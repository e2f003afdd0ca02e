c10dd893578d067ff5289a085e02a1a49cdad0ec78411ddfcadfc395ca82f866  6_final.def
