2742
