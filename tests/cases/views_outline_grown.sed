# Put a digit ahead of the height, so that the abstract no longer matches the die
s/^\(  SIZE [0-9.]*\) BY /\1 BY 1/
