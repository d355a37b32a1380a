/internal_power() {/{
N
/"A_MEN  & !A_WEN & A_REN"/{
N;N;N;N;N;N;N
d
}
}
