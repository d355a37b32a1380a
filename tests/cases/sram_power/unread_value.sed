/when : "A_MEN  & !A_WEN & A_REN";/,/values/s/values (\([0-9.]*\));/values (\1 pJ);/
