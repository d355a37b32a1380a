s/when : "A_MEN  & !A_WEN & A_REN";/when : "A_MEN  \& !A_WEN \& A_REN \&";/
