5755
